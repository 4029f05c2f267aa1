# RELEASE 1.5: THE LOWER-POWER REVISION ON THE COMPACT OUTLINE
# Included after flow/compact_eco.mk. Release 1.4's sources (release 1.1's patched sources
# with eco/bus_error.patch) take the power change in lowpower/rtl.patch, and the result is
# laid out anew on release 1.3's outline, grid and spare grid, through the same rules and
# scripts as release 1.3, with the settings below where release 1.5 differs.
LOWPOWER_DIR      := build/lowpower
LOWPOWER_SRC      := $(LOWPOWER_DIR)/src
LOWPOWER_PATCH    := lowpower/rtl.patch
LOWPOWER_CONFIG   := signoff/bev_splat_lowpower.toml
LOWPOWER_RTL       = $(sort $(addprefix $(LOWPOWER_SRC)/,$(RTL_FILES) rtl/bev_tie.sv))
LOWPOWER_EXTRACT  := build/signoff/extract_lowpower
LOWPOWER_COMMITTED_VIEWS := views/1.5
LOWPOWER_MODELS   := models/fakeregfile_128x64.sv tests/models/icg_model.sv tests/models/tie_model.sv

.PHONY: lowpower-src lowpower-synth lowpower-sim lowpower-xcheck

# PATCHED SOURCES
$(eval $(call stage_inputs,lowpower_src,$(STAMP_DIR)/compact_eco_src.sha $(LOWPOWER_PATCH)))

lowpower-src: $(LOWPOWER_SRC)/applied

$(LOWPOWER_SRC)/applied: $(STAMP_DIR)/lowpower_src.sha $(CECO_SRC)/applied
	rm -rf $(LOWPOWER_SRC)
	mkdir -p $(LOWPOWER_DIR)
	cp -r $(CECO_SRC) $(LOWPOWER_SRC)
	rm -f $(LOWPOWER_SRC)/applied $(LOWPOWER_SRC)/patch.log
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(LOWPOWER_SRC) < $(LOWPOWER_PATCH) \
	  > $(LOWPOWER_SRC)/patch.log 2>&1 || { cat $(LOWPOWER_SRC)/patch.log; echo "lowpower: the patch does not apply"; exit 1; }
	@if grep -qi "offset\|fuzz\|reject\|failed" $(LOWPOWER_SRC)/patch.log; then \
	  cat $(LOWPOWER_SRC)/patch.log; echo "lowpower: the patch does not apply cleanly"; exit 1; fi
	@touch $@

$(LOWPOWER_RTL): $(LOWPOWER_SRC)/applied
	@test -s $@

# SIMULATION
# The locked bench of release 1.4, unchanged, on the release 1.5 RTL.
LOWPOWER_SIM_FILES = $(sort $(wildcard $(LOWPOWER_SRC)/tb/*.sv)) $(LOWPOWER_RTL) $(LOWPOWER_MODELS)

lowpower-sim: $(LOWPOWER_SRC)/applied
	@mkdir -p $(LOWPOWER_DIR)/sim
	@failed=""; \
	for test in $(CECO_SIM_TESTS); do \
	  if $(SIM) $(LOWPOWER_SIM_FILES) --top $(TOP)_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) +test=$$test > $(LOWPOWER_DIR)/sim/$$test.log 2>&1; then \
	    echo "lowpower sim $$test: passed"; \
	  else \
	    echo "lowpower sim $$test: FAILED, see $(LOWPOWER_DIR)/sim/$$test.log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	grep -h "FIGURE" $(LOWPOWER_DIR)/sim/workload.log 2>/dev/null || true; \
	test -z "$$failed" || { echo "lowpower sim failed:$$failed"; exit 1; }

lowpower-xcheck: $(LOWPOWER_SRC)/applied
	$(MAKE) xcheck XCHECK_DIR=$(LOWPOWER_DIR)/xcheck \
	  XCHECK_FILES='$(LOWPOWER_SRC)/tests/xcheck/bev_splat_xcheck_tb.sv $(LOWPOWER_RTL) $(LOWPOWER_MODELS)'

# OUTLINE
# Release 1.3's rows and sites. The load-enable multiplexers that the gates replace leave
# the netlist, so the starting utilization falls from release 1.3's 57.49% to 56.52% at the
# first synthesis, and the band is held to half a point either side of that, as for release 1.3.
LOWPOWER_UTILIZATION_FLOOR := 56.0
LOWPOWER_UTILIZATION_CEILING := 57.0

# CLOCK TREE
# The stage gates of each bank, and those of the input and multiply stages, hang from a
# buffer of their own that the tree takes as one sink.
LOWPOWER_CLUSTER_BUFFER := BUFx4_ASAP7_75t_L

# STAGES
LOWPOWER_MAKE = $(MAKE) STAMP_DIR=$(LOWPOWER_DIR) END_BANK_STRAPS=$(COMPACT_END_BANK_STRAPS) \
  RTL_FILES='$(LOWPOWER_RTL)' SYNTH_DIR=$(LOWPOWER_DIR)/synth LAYOUT_DIR=$(LOWPOWER_DIR)/layout \
  FLOORPLAN_UTILIZATION=$(COMPACT_UTILIZATION) OUTLINE_FILE=$(COMPACT_OUTLINE) \
  UTILIZATION_FLOOR=$(LOWPOWER_UTILIZATION_FLOOR) UTILIZATION_CEILING=$(LOWPOWER_UTILIZATION_CEILING) \
  SPARE_PITCH=$(COMPACT_SPARE_PITCH) SPARE_GROUPS=$(COMPACT_SPARE_GROUPS) SPARE_DISTANCE=$(COMPACT_SPARE_DISTANCE) \
  SIGNOFF_CONFIG=$(LOWPOWER_CONFIG) EXTRACT_DIR=$(LOWPOWER_EXTRACT) HANDOFF_DIR=$(LOWPOWER_DIR)/views \
  SCAN_DIR=$(LOWPOWER_DIR)/scan EQUIV_WORK=$(LOWPOWER_DIR)/equiv EQUIV_NETLIST=$(LOWPOWER_DIR)/layout/final.v \
  XCHECK_FILES='$(LOWPOWER_SRC)/tests/xcheck/bev_splat_xcheck_tb.sv $(LOWPOWER_RTL) $(LOWPOWER_MODELS)' \
  CLOCK_CLUSTER_BUFFER=$(LOWPOWER_CLUSTER_BUFFER) \
  XCHECK_DIR=$(LOWPOWER_DIR)/xcheck VIEW_HOLD_SIGNOFF=build/signoff/bev_splat_lowpower/timing/func/FF


.PHONY: lowpower-synth lowpower-floorplan lowpower-place lowpower-groute lowpower-final

lowpower-synth: lowpower-src
	$(LOWPOWER_MAKE) synth

lowpower-floorplan: lowpower-synth
	$(LOWPOWER_MAKE) layout-floorplan

lowpower-place: lowpower-synth
	$(LOWPOWER_MAKE) place

lowpower-groute: lowpower-place
	$(LOWPOWER_MAKE) groute

lowpower-final: lowpower-synth
	$(LOWPOWER_MAKE) final
