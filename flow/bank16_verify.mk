# RELEASE 1.6 VERIFICATION
# Included after flow/bank16.mk. The locked bench runs unchanged on release 1.5's RTL and on
# release 1.6's, each with a monitor bound beside the top that prints every beat taken, every
# drain beat and every AXI response. The cycle model is run on the workload's beats, and the
# two designs' transactions are compared run by run.
BANK16_VERIFY_BENCH   = $(sort $(wildcard $(LOWPOWER_SRC)/tb/*.sv))
BANK16_MONITOR       := tests/bank16/bev_splat_txn_monitor.sv
BANK16_REF_FILES      = $(BANK16_VERIFY_BENCH) $(LOWPOWER_RTL) $(LOWPOWER_MODELS) $(BANK16_MONITOR)
BANK16_NEW_FILES      = $(BANK16_VERIFY_BENCH) $(BANK16_RTL) $(BANK16_MODELS) $(BANK16_MONITOR)
BANK16_DESIGN_RUNS    = $(patsubst "+test=%",%,$(shell grep -o '"+test=[A-Za-z0-9_]*"' bank16/design.json))
BANK16_SIM_ARGS       = --top $(TOP)_tb --seed $(SIM_SEED) +seed=$(SIM_SEED)

.PHONY: bank16-model bank16-txn bank16-txn-plant bank16-extra bank16-verify-ci

# Both designs must run the same bench, so release 1.6's copy of it must equal release 1.5's.
define bank16_same_bench
	@test -n "$(BANK16_VERIFY_BENCH)" || { echo "bank16 verify: no bench in $(LOWPOWER_SRC)/tb"; exit 1; }
	@diff -rq $(LOWPOWER_SRC)/tb $(BANK16_SRC)/tb || { echo "bank16 verify: the benches of releases 1.5 and 1.6 differ"; exit 1; }
endef

# CYCLE MODEL ON THE BENCH'S BEATS
# The workload run of each release, and the model at its bank count and queue depth on the
# beats that the run took. Release 1.5 checks the method against its known 0.629.
BANK16_MODEL_DIR := build/bank16/model

bank16-model: lowpower-src bank16-src
	$(bank16_same_bench)
	@mkdir -p $(BANK16_MODEL_DIR)
	$(SIM) $(BANK16_REF_FILES) $(BANK16_SIM_ARGS) +test=workload > $(BANK16_MODEL_DIR)/workload_1.5.log 2>&1 \
	  || { tail -n 5 $(BANK16_MODEL_DIR)/workload_1.5.log; exit 1; }
	$(SIM) $(BANK16_NEW_FILES) $(BANK16_SIM_ARGS) +test=workload > $(BANK16_MODEL_DIR)/workload_1.6.log 2>&1 \
	  || { tail -n 5 $(BANK16_MODEL_DIR)/workload_1.6.log; exit 1; }
	$(PYTHON) tests/bank16/check_model_figure.py $(BANK16_MODEL_DIR)/workload_1.5.log --banks 8 --queue-depth 8
	$(PYTHON) tests/bank16/check_model_figure.py $(BANK16_MODEL_DIR)/workload_1.6.log --banks 16 --queue-depth 4

# TRANSACTION COMPARE WITH RELEASE 1.5
# Every drain beat and every AXI response of release 1.6 must equal release 1.5's, in order,
# under the same bench run. A run is compared whole when the bench places its core resets
# only from events of the drain or of the AXI domain, whose timing the two releases share.
# A run with a core reset placed by cycle count while beats are taken is compared up to the
# first such reset (RUN:N for the Nth core reset after power-on), because after it the two
# tiles hold different beats. reset_both places its resets that way from its first pass on
# and is not compared.
BANK16_TXN_DIR      := build/bank16/txn
BANK16_TXN_RUNS     := random forward passes drain checksum axi reset_axi saturation workload
BANK16_TXN_CUT_RUNS := bus_error:1 reset_core:3
BANK16_TXN_SKIPPED  := reset_both

define bank16_txn_lists
	@listed="$(sort $(BANK16_TXN_RUNS) $(foreach run,$(BANK16_TXN_CUT_RUNS),$(firstword $(subst :, ,$(run)))) $(BANK16_TXN_SKIPPED))"; \
	if [ "$$listed" != "$(sort $(BANK16_DESIGN_RUNS))" ]; then \
	  echo "bank16 txn: the runs listed here ($$listed) are not those of bank16/design.json ($(sort $(BANK16_DESIGN_RUNS)))"; \
	  exit 1; fi
endef

# $(call bank16_txn_runs,FOLDER,NEW FILES)
# Simulates every compared run on both designs into FOLDER/ref and FOLDER/new and compares
# them, with one line for each run. Sets failed to the runs that failed.
define bank16_txn_runs
	rm -rf $(1)/ref $(1)/new; mkdir -p $(1)/ref $(1)/new; \
	failed=""; \
	for entry in $(BANK16_TXN_RUNS) $(BANK16_TXN_CUT_RUNS); do \
	  test=$${entry%%:*}; cut=""; \
	  case $$entry in *:*) cut="--until-reset $${entry#*:}";; esac; \
	  $(SIM) $(BANK16_REF_FILES) $(BANK16_SIM_ARGS) +test=$$test > $(1)/ref/$$test.log 2>&1; ref_status=$$?; \
	  $(SIM) $(2) $(BANK16_SIM_ARGS) +test=$$test > $(1)/new/$$test.log 2>&1; new_status=$$?; \
	  if [ $$ref_status -ne 0 ] || [ $$new_status -ne 0 ]; then \
	    echo "TXN FAIL test=$$test: the simulator exited with $$ref_status on release 1.5 and $$new_status on release 1.6"; \
	    failed="$$failed $$test"; \
	  elif ! $(PYTHON) tests/bank16/compare_txn.py --run $$test --ref $(1)/ref/$$test.log --new $(1)/new/$$test.log $$cut; then \
	    failed="$$failed $$test"; \
	  fi; \
	done
endef

bank16-txn: lowpower-src bank16-src
	$(bank16_same_bench)
	$(bank16_txn_lists)
	@mkdir -p $(BANK16_TXN_DIR)
	@( $(call bank16_txn_runs,$(BANK16_TXN_DIR),$(BANK16_NEW_FILES)); \
	  echo "not compared: $(BANK16_TXN_SKIPPED), whose core resets are placed by cycle count from its first pass"; \
	  if [ -n "$$failed" ]; then echo "bank16 txn: FAILED:$$failed"; exit 1; fi; \
	  echo "bank16 txn: passed" ) > $(BANK16_TXN_DIR)/summary.txt 2>&1; \
	status=$$?; cat $(BANK16_TXN_DIR)/summary.txt; exit $$status

# PLANTED FAULT
# The patch keeps STATUS[2:0] in an AXI-domain copy that follows the core only when its
# status changes, so an AXI reset in mid-drain leaves STATUS reading idle. The bench masks
# those bits after an AXI reset, so it must pass every run of the planted copy, and the
# compare must fail on at least one.
BANK16_TXN_PLANT_PATCH := tests/cases/bank16_status_after_axi_reset.patch
BANK16_TXN_PLANT_DIR   := build/bank16/txn_plant
BANK16_PLANT_FILES      = $(BANK16_VERIFY_BENCH) $(patsubst $(BANK16_SRC)/%,$(BANK16_TXN_PLANT_DIR)/src/%,$(BANK16_RTL)) \
  $(BANK16_MODELS) $(BANK16_MONITOR)

bank16-txn-plant: lowpower-src bank16-src
	$(bank16_same_bench)
	@rm -rf $(BANK16_TXN_PLANT_DIR)
	@mkdir -p $(BANK16_TXN_PLANT_DIR)/bench
	cp -r $(BANK16_SRC) $(BANK16_TXN_PLANT_DIR)/src
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(BANK16_TXN_PLANT_DIR)/src < $(BANK16_TXN_PLANT_PATCH) \
	  > $(BANK16_TXN_PLANT_DIR)/patch.log 2>&1 \
	  || { cat $(BANK16_TXN_PLANT_DIR)/patch.log; echo "bank16 txn plant: the patch does not apply"; exit 1; }
	@( runs=0; tolerated=0; \
	  for test in $(BANK16_DESIGN_RUNS); do \
	    runs=$$((runs + 1)); log=$(BANK16_TXN_PLANT_DIR)/bench/$$test.log; \
	    if $(SIM) $(filter-out $(BANK16_MONITOR),$(BANK16_PLANT_FILES)) $(BANK16_SIM_ARGS) +test=$$test > $$log 2>&1 \
	       && grep -q "^BENCH PASS" $$log; then \
	      tolerated=$$((tolerated + 1)); \
	    else \
	      echo "plant $$test: the locked bench FAILED, see $$log"; \
	    fi; \
	  done; \
	  echo "bank16 txn plant: the locked bench passed $$tolerated of $$runs runs on the planted copy"; \
	  $(call bank16_txn_runs,$(BANK16_TXN_PLANT_DIR),$(BANK16_PLANT_FILES)); \
	  if [ $$runs -gt 0 ] && [ $$tolerated -eq $$runs ] && [ -n "$$failed" ]; then \
	    echo "bank16 txn plant: passed, the bench tolerates the fault and the compare failed on:$$failed"; \
	  else \
	    echo "bank16 txn plant: FAILED"; exit 1; \
	  fi ) > $(BANK16_TXN_PLANT_DIR)/summary.txt 2>&1; \
	status=$$?; cat $(BANK16_TXN_PLANT_DIR)/summary.txt; exit $$status

# EXTRA BENCH
# States of the sixteen banks that the locked bench does not aim at, each with a reset in it,
# checked against the bench's own reference of the tile and its sums. The probes bound into
# the scatter, the tile and the banks count each state and fail the run where one is missed.
BANK16_EXTRA_DIR   := build/bank16/extra
BANK16_EXTRA_RUNS  := queues drain_start hits
BANK16_EXTRA_FILES  = $(BANK16_SRC)/tb/bev_splat_ref.sv tests/bank16/bev_splat_bank16_tb.sv \
  tests/bank16/bev_splat_bank16_probes.sv $(BANK16_RTL) $(BANK16_MODELS)

bank16-extra: bank16-src
	@mkdir -p $(BANK16_EXTRA_DIR)
	@failed=""; \
	for test in $(BANK16_EXTRA_RUNS); do \
	  log=$(BANK16_EXTRA_DIR)/$$test.log; \
	  $(SIM) $(BANK16_EXTRA_FILES) --top $(TOP)_bank16_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) +test=$$test > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "^COVER" $$log && ! grep -q "COVER FAIL" $$log; then \
	    echo "bank16 extra $$test: passed, $$(grep -h '^passes checked' $$log)"; \
	  else \
	    echo "bank16 extra $$test: FAILED (exit $$status), see $$log"; \
	    grep -h "BENCH FAIL\|COVER FAIL" $$log | head -n 3; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "bank16 extra failed:$$failed"; exit 1; }

# CI: the model on the workload's beats, the transaction compare and the extra bench.
bank16-verify-ci: bank16-model bank16-txn bank16-extra
