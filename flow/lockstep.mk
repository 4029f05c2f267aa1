# LOCKSTEP COMPARE OF TWO RTL RELEASES
# Included after flow/compact_eco.mk. Release 1.4's locked bench runs unchanged on the wrapper
# tests/lockstep/bev_splat_lockstep.sv, which takes the name bev_splat. It holds the reference
# and the new RTL under prefixed module names, drives the bench from the new copy and compares
# every output of the two at every core clock cycle. The cell and macro models are shared.
LOCKSTEP_REF_SRC ?= build/compact_eco/src
LOCKSTEP_NEW_SRC ?= build/lowpower/src
LOCKSTEP_DIR     ?= build/lockstep
LOCKSTEP_WRAPPER := tests/lockstep/bev_splat_lockstep.sv
LOCKSTEP_MODELS   = $(sort $(wildcard tests/models/*.sv)) models/fakeregfile_128x64.sv models/fakeregfile.sv
LOCKSTEP_BENCH    = $(sort $(wildcard $(LOCKSTEP_REF_SRC)/tb/*.sv))
LOCKSTEP_DESIGN  := compact_eco/design.json
LOCKSTEP_RUNS     = $(patsubst "+test=%",%,$(shell grep -o '"+test=[A-Za-z0-9_]*"' $(LOCKSTEP_DESIGN)))
PYTHON           ?= python3

.PHONY: lockstep lockstep-ref lockstep-plant

# BENCH AND VECTOR FILES
# The bench opens its vector files by paths from the top of the repository, as in
# compact-eco-sim, so each must be there and equal to the reference's copy.
define lockstep_inputs
	@test -n "$(LOCKSTEP_BENCH)" || { echo "lockstep: no bench in $(LOCKSTEP_REF_SRC)/tb"; exit 1; }
	@test -n "$(strip $(LOCKSTEP_RUNS))" || { echo "lockstep: no +test= runs in $(LOCKSTEP_DESIGN)"; exit 1; }
	@files=$$(sed -n 's/.*\$$readmemh("\([^"]*\)".*/\1/p' $(LOCKSTEP_BENCH)); \
	test -n "$$files" || { echo "lockstep: the bench reads no vector file"; exit 1; }; \
	for file in $$files; do \
	  cmp -s $$file $(LOCKSTEP_REF_SRC)/tests/cases/$$(basename $$file) \
	    || { echo "lockstep: $$file is missing or differs from $(LOCKSTEP_REF_SRC)/tests/cases"; exit 1; }; \
	done
endef

# RENAMED COPIES
# $(call lockstep_copy,SOURCE FOLDER,PREFIX,OUTPUT FOLDER)
define lockstep_copy
	@test -d $(1)/rtl || { echo "lockstep: $(1)/rtl does not exist"; exit 1; }
	@rm -rf $(3)
	$(PYTHON) scripts/rename_modules.py --prefix $(2) --out $(3) --top $(TOP) \
	  $(addprefix --shared ,$(LOCKSTEP_MODELS)) --wrapper $(LOCKSTEP_WRAPPER) $(1)/rtl/*.sv
endef

# LOCKSTEP RUNS
# A run passes with exit 0, the bench's own pass line and the wrapper's summary line, which
# it prints only when at least one cycle was compared.
lockstep:
	$(lockstep_inputs)
	$(call lockstep_copy,$(LOCKSTEP_REF_SRC),ref_,$(LOCKSTEP_DIR)/ref)
	$(call lockstep_copy,$(LOCKSTEP_NEW_SRC),new_,$(LOCKSTEP_DIR)/new)
	@rm -rf $(LOCKSTEP_DIR)/sim
	@mkdir -p $(LOCKSTEP_DIR)/sim
	@failed=""; \
	for test in $(LOCKSTEP_RUNS); do \
	  log=$(LOCKSTEP_DIR)/sim/$$test.log; \
	  $(SIM) $(LOCKSTEP_BENCH) $(LOCKSTEP_WRAPPER) $(LOCKSTEP_DIR)/ref/*.sv $(LOCKSTEP_DIR)/new/*.sv $(LOCKSTEP_MODELS) \
	    --top $(TOP)_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) +test=$$test > $$log 2>&1; \
	  status=$$?; \
	  summary=$$(grep -h "^LOCKSTEP PASS test=$$test " $$log); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && [ -n "$$summary" ]; then \
	    echo "$$summary"; \
	  else \
	    echo "lockstep $$test: FAILED (exit $$status), see $$log"; \
	    grep -h "LOCKSTEP FAIL\|BENCH FAIL" $$log | head -n 3; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "lockstep failed:$$failed"; exit 1; }

# REFERENCE FOR SIGN-OFF
# Release 1.5's extra sign-off bench binds the checker into the design and reads the renamed
# reference from $(LOCKSTEP_DIR)/ref, so this target must run before that sign-off. It writes
# only the reference copy, which make lockstep writes too, and holds the checker to the ports
# of both tops.
LOCKSTEP_CHECKER := tests/lockstep/bev_splat_lockstep_bind.sv

lockstep-ref:
	$(call lockstep_copy,$(LOCKSTEP_REF_SRC),ref_,$(LOCKSTEP_DIR)/ref)
	$(PYTHON) tests/lockstep/check_bind_ports.py --top $(TOP) --checker $(TOP)_lockstep_check \
	  --top-file $(LOCKSTEP_REF_SRC)/rtl/$(TOP).sv --top-file $(LOCKSTEP_NEW_SRC)/rtl/$(TOP).sv $(LOCKSTEP_CHECKER)

# PLANTED FAULT
# The patch makes up_ready of the new copy rise one cycle late after every stall, the release
# from reset included, so every run meets it. A late ready is legal, so the bench alone must
# pass each run on the planted copy, and the lockstep must stop each run at a mismatch.
LOCKSTEP_PLANT_PATCH := tests/cases/lockstep_late_ready.patch
LOCKSTEP_PLANT_DIR    = $(LOCKSTEP_DIR)/plant
LOCKSTEP_PLANT_RUNS  ?= $(LOCKSTEP_RUNS)
LOCKSTEP_PLANT_PORT  := up_ready

# The patch may land at an offset, since the new release moves lines of the file, but never
# with fuzz.
lockstep-plant:
	$(lockstep_inputs)
	@rm -rf $(LOCKSTEP_PLANT_DIR)
	@mkdir -p $(LOCKSTEP_PLANT_DIR)/bench $(LOCKSTEP_PLANT_DIR)/lockstep
	cp -r $(LOCKSTEP_NEW_SRC) $(LOCKSTEP_PLANT_DIR)/src
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(LOCKSTEP_PLANT_DIR)/src < $(LOCKSTEP_PLANT_PATCH) \
	  > $(LOCKSTEP_PLANT_DIR)/patch.log 2>&1 \
	  || { cat $(LOCKSTEP_PLANT_DIR)/patch.log; echo "lockstep plant: the patch does not apply"; exit 1; }
	@if grep -qi "fuzz\|reject\|failed" $(LOCKSTEP_PLANT_DIR)/patch.log; then \
	  cat $(LOCKSTEP_PLANT_DIR)/patch.log; echo "lockstep plant: the patch does not apply cleanly"; exit 1; fi
	$(call lockstep_copy,$(LOCKSTEP_REF_SRC),ref_,$(LOCKSTEP_PLANT_DIR)/ref)
	$(call lockstep_copy,$(LOCKSTEP_PLANT_DIR)/src,new_,$(LOCKSTEP_PLANT_DIR)/new)
	@runs=0; tolerated=0; caught=0; \
	for test in $(LOCKSTEP_PLANT_RUNS); do \
	  runs=$$((runs + 1)); \
	  bench_log=$(LOCKSTEP_PLANT_DIR)/bench/$$test.log; \
	  if $(SIM) $(LOCKSTEP_BENCH) $(LOCKSTEP_PLANT_DIR)/src/rtl/*.sv $(LOCKSTEP_MODELS) \
	       --top $(TOP)_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) +test=$$test > $$bench_log 2>&1 \
	     && grep -q "^BENCH PASS" $$bench_log; then \
	    echo "plant $$test: bench alone passed"; tolerated=$$((tolerated + 1)); \
	  else \
	    echo "plant $$test: bench alone FAILED, see $$bench_log"; \
	  fi; \
	  lockstep_log=$(LOCKSTEP_PLANT_DIR)/lockstep/$$test.log; \
	  if $(SIM) $(LOCKSTEP_BENCH) $(LOCKSTEP_WRAPPER) $(LOCKSTEP_PLANT_DIR)/ref/*.sv $(LOCKSTEP_PLANT_DIR)/new/*.sv \
	       $(LOCKSTEP_MODELS) --top $(TOP)_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) +test=$$test > $$lockstep_log 2>&1; then \
	    echo "plant $$test: lockstep PASSED, the fault was missed"; \
	  elif mismatch=$$(grep -ho "LOCKSTEP FAIL test=$$test port=$(LOCKSTEP_PLANT_PORT) .*" $$lockstep_log); then \
	    echo "plant $$test: lockstep failed as it must, $${mismatch#LOCKSTEP FAIL test=$$test }"; caught=$$((caught + 1)); \
	  else \
	    echo "plant $$test: lockstep failed without a mismatch on $(LOCKSTEP_PLANT_PORT), see $$lockstep_log"; \
	  fi; \
	done; \
	echo "lockstep plant: the bench alone passed $$tolerated of $$runs runs, the lockstep caught the fault in $$caught of $$runs"; \
	if [ $$runs -gt 0 ] && [ $$tolerated -eq $$runs ] && [ $$caught -eq $$runs ]; then \
	  echo "lockstep plant: passed, the bench tolerates the late ready and the lockstep does not"; \
	else \
	  echo "lockstep plant: FAILED"; exit 1; \
	fi
