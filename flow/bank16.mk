# RELEASE 1.6: SIXTEEN BANKS OF 64-WORD REGISTER FILES
# Included after flow/lowpower.mk. Release 1.5's sources take the change in bank16/rtl.patch,
# which splits the tile into sixteen banks, each on one fakeregfile_64x64, behind the same
# ports, registers and results.
BANK16_DIR        := build/bank16
BANK16_SRC        := $(BANK16_DIR)/src
BANK16_PATCH      := bank16/rtl.patch
BANK16_RTL         = $(sort $(addprefix $(BANK16_SRC)/,$(RTL_FILES) rtl/bev_tie.sv rtl/bev_drain_slot.sv))
BANK16_MODELS     := models/fakeregfile_64x64.sv models/fakeregfile.sv tests/models/icg_model.sv tests/models/tie_model.sv
BANK16_MACRO_VIEW := build/views/fakeregfile_64x64.lib

.PHONY: bank16-src bank16-sim bank16-xcheck bank16-synth bank16-views

# MACRO VIEW
# The 64-word register file's power view without its internal power, as for the 128-word one.
bank16-views: $(BANK16_MACRO_VIEW)

$(BANK16_MACRO_VIEW): scripts/macro_power_view.py
	python3 scripts/macro_power_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $@

# PATCHED SOURCES
$(eval $(call stage_inputs,bank16_src,$(STAMP_DIR)/lowpower_src.sha $(BANK16_PATCH)))

bank16-src: $(BANK16_SRC)/applied

$(BANK16_SRC)/applied: $(STAMP_DIR)/bank16_src.sha $(LOWPOWER_SRC)/applied
	rm -rf $(BANK16_SRC)
	mkdir -p $(BANK16_DIR)
	cp -r $(LOWPOWER_SRC) $(BANK16_SRC)
	rm -f $(BANK16_SRC)/applied $(BANK16_SRC)/patch.log
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(BANK16_SRC) < $(BANK16_PATCH) \
	  > $(BANK16_SRC)/patch.log 2>&1 || { cat $(BANK16_SRC)/patch.log; echo "bank16: the patch does not apply"; exit 1; }
	@if grep -qi "offset\|fuzz\|reject\|failed" $(BANK16_SRC)/patch.log; then \
	  cat $(BANK16_SRC)/patch.log; echo "bank16: the patch does not apply cleanly"; exit 1; fi
	@touch $@

# The stage sub-makes run with STAMP_DIR at $(BANK16_DIR) and the patched files in RTL_FILES,
# so they get no rule for those files. With one, they would remake the sources of releases
# 1.1 to 1.5 from stamps of their own, which hold the patched RTL.
ifneq ($(STAMP_DIR),$(BANK16_DIR))
$(BANK16_RTL): $(BANK16_SRC)/applied
	@test -s $@
endif

# SIMULATION
# The locked bench of release 1.4, unchanged, on the release 1.6 RTL.
BANK16_SIM_FILES = $(sort $(wildcard $(BANK16_SRC)/tb/*.sv)) $(BANK16_RTL) $(BANK16_MODELS)

bank16-sim: $(BANK16_SRC)/applied $(BANK16_MACRO_VIEW)
	@mkdir -p $(BANK16_DIR)/sim
	@failed=""; \
	for test in $(CECO_SIM_TESTS); do \
	  if $(SIM) $(BANK16_SIM_FILES) --top $(TOP)_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) +test=$$test > $(BANK16_DIR)/sim/$$test.log 2>&1; then \
	    echo "bank16 sim $$test: passed"; \
	  else \
	    echo "bank16 sim $$test: FAILED, see $(BANK16_DIR)/sim/$$test.log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	grep -h "FIGURE" $(BANK16_DIR)/sim/workload.log 2>/dev/null || true; \
	test -z "$$failed" || { echo "bank16 sim failed:$$failed"; exit 1; }

bank16-xcheck: $(BANK16_SRC)/applied $(BANK16_MACRO_VIEW)
	$(MAKE) xcheck XCHECK_DIR=$(BANK16_DIR)/xcheck \
	  XCHECK_FILES='$(BANK16_SRC)/tests/xcheck/bev_splat_xcheck_tb.sv $(BANK16_RTL) $(BANK16_MODELS)'

# SYNTHESIS
BANK16_SYNTH_MAKE = $(MAKE) STAMP_DIR=$(BANK16_DIR) RTL_FILES='$(BANK16_RTL)' SYNTH_DIR=$(BANK16_DIR)/synth \
  SYNTH_MACRO=fakeregfile_64x64

bank16-synth: bank16-src $(BANK16_MACRO_VIEW)
	$(BANK16_SYNTH_MAKE) synth
