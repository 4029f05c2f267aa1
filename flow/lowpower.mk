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
LOWPOWER_TIMING   := build/signoff/bev_splat_lowpower/timing/func
LOWPOWER_COMMITTED_VIEWS := views/1.5
LOWPOWER_MODELS   := models/fakeregfile_128x64.sv models/fakeregfile.sv tests/models/icg_model.sv tests/models/tie_model.sv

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
# buffer of their own that the tree takes as one sink. Left to itself, the tree builder made
# 661 leaf buffers on one placement and 1,222 on the next, with the same settings, and its
# clock network then read 9.2 and 11.1 mW at SS with every clock toggling. On the second
# placement, leaf clusters of up to 32 sinks within 40 um gave 716 leaf buffers and 9.6 mW
# (largest slew at a register 38 ps), 48 within 50 um gave 592 and 9.0 mW (49 ps), and 64
# within 60 um gave 1,026 and 10.1 mW. We take 48 within 50 um, which keeps the slew 11 ps
# inside the 60 ps limit. The tree builder also copied the cluster buffers of banks 1 to 3,
# a copy for each gate, which undid the shared path, so it makes no copies of gates.
LOWPOWER_CLUSTER_BUFFER := BUFx4_ASAP7_75t_L
LOWPOWER_CTS_ARGS := -max_skew 25 -sink_clustering_size 48 -sink_clustering_max_diameter 50 -no_gate_clones

# CROSSBAR RELIEF
# The global-route hotspot over the crossbar lies lower and wider than release 1.3's, from 0.22
# to 0.68 of the core's width and 0.16 to 0.44 of its height, so the box that holds placement
# density to half there is moved onto it, as fractions of the core (left, bottom, right, top).
LOWPOWER_CROSSBAR_BOX := 0.22,0.16,0.68,0.44

# SIZING RECOVERY
# After routing, paths with more than 30 ps of setup slack give it up for power, down to
# 30 ps, and hold is held at 5 ps, the hold repair's own margin in the earlier stages.
LOWPOWER_RECOVERY_MARGINS := 30,5

# STAGES
LOWPOWER_MAKE = $(MAKE) STAMP_DIR=$(LOWPOWER_DIR) END_BANK_STRAPS=$(COMPACT_END_BANK_STRAPS) \
  RTL_FILES='$(LOWPOWER_RTL)' SYNTH_DIR=$(LOWPOWER_DIR)/synth LAYOUT_DIR=$(LOWPOWER_DIR)/layout \
  FLOORPLAN_UTILIZATION=$(COMPACT_UTILIZATION) OUTLINE_FILE=$(COMPACT_OUTLINE) \
  UTILIZATION_FLOOR=$(LOWPOWER_UTILIZATION_FLOOR) UTILIZATION_CEILING=$(LOWPOWER_UTILIZATION_CEILING) \
  SPARE_PITCH=$(COMPACT_SPARE_PITCH) SPARE_GROUPS=$(COMPACT_SPARE_GROUPS) SPARE_DISTANCE=$(COMPACT_SPARE_DISTANCE) \
  SIGNOFF_CONFIG=$(LOWPOWER_CONFIG) EXTRACT_DIR=$(LOWPOWER_EXTRACT) HANDOFF_DIR=$(LOWPOWER_DIR)/views \
  SCAN_DIR=$(LOWPOWER_DIR)/scan EQUIV_WORK=$(LOWPOWER_DIR)/equiv EQUIV_NETLIST=$(LOWPOWER_DIR)/layout/final.v \
  XCHECK_FILES='$(LOWPOWER_SRC)/tests/xcheck/bev_splat_xcheck_tb.sv $(LOWPOWER_RTL) $(LOWPOWER_MODELS)' \
  CLOCK_CLUSTER_BUFFER=$(LOWPOWER_CLUSTER_BUFFER) CROSSBAR_BOX=$(LOWPOWER_CROSSBAR_BOX) \
  CTS_ARGS='$(LOWPOWER_CTS_ARGS)' \
  RECOVERY_MARGINS=$(LOWPOWER_RECOVERY_MARGINS) \
  XCHECK_DIR=$(LOWPOWER_DIR)/xcheck VIEW_HOLD_SIGNOFF=$(LOWPOWER_TIMING)/FF VIEW_SETUP_SIGNOFF=$(LOWPOWER_TIMING)/SS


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

# PROJECT CHECKS ON RELEASE 1.5'S LAYOUT
# Release 1.3's checks on release 1.5's files, the floorplan check again on the final DEF, and
# the lockstep compare of the RTL with release 1.4's.
LOWPOWER_OWN_CHECKS = floorplan-check backend-checks xcheck scan-shift equiv

.PHONY: lowpower-checks lowpower-extract lowpower-handoff-views lowpower-handoff lowpower-handoff-update \
  lowpower-signoff lowpower-ci lowpower-view-hold-compare lowpower-view-setup-compare

lowpower-checks: lowpower-final
	@status=0; \
	for check in $(LOWPOWER_OWN_CHECKS); do $(LOWPOWER_MAKE) $$check || { echo "own check $$check: FAILED"; status=1; }; done; \
	$(LOWPOWER_MAKE) floorplan-check FLOORPLAN_CHECK_DEF=$(LOWPOWER_DIR)/layout/final.def \
	  || { echo "own check floorplan-check on the final DEF: FAILED"; status=1; }; \
	$(MAKE) lockstep || { echo "own check lockstep: FAILED"; status=1; }; \
	exit $$status

# EXTRACTION AND VIEWS
# The views count input hold from the early clock arrival at each budget's reference register
# and input setup from the late one, as sign-off does, and carry the spare list.
lowpower-extract: lowpower-final views
	$(LOWPOWER_MAKE) extract

lowpower-handoff-views:
	$(LOWPOWER_MAKE) handoff-views VIEW_HOLD_MODEL=early-reference
	$(PYTHON) scripts/spare_list.py $(LOWPOWER_DIR)/layout/final.def > $(LOWPOWER_DIR)/views/bev_splat_spares.txt
	@head -n 3 $(LOWPOWER_DIR)/views/bev_splat_spares.txt

lowpower-handoff: lowpower-final views
	$(MAKE) lowpower-extract
	$(MAKE) lowpower-handoff-views

lowpower-handoff-update: lowpower-handoff
	@mkdir -p $(LOWPOWER_COMMITTED_VIEWS)
	cp $(addprefix $(LOWPOWER_DIR)/views/,$(COMMITTED_VIEWS) bev_splat_spares.txt) $(LOWPOWER_COMMITTED_VIEWS)/
	git status --short $(LOWPOWER_COMMITTED_VIEWS)

# The FF view may read at most 2 ps more hold slack than sign-off at any port group, and the SS
# view at most 2 ps more setup slack.
lowpower-view-hold-compare:
	$(LOWPOWER_MAKE) view-hold-compare
	$(call judge_view,hold,$(LOWPOWER_DIR)/layout/logs/view_hold_ff.txt)

lowpower-view-setup-compare:
	$(LOWPOWER_MAKE) view-setup-compare
	$(call judge_view,setup,$(LOWPOWER_DIR)/layout/logs/view_setup_ss.txt)

# SIGN-OFF OF RELEASE 1.5
# The frozen check compares ports, pins, pin order and outline with release 1.3's final DEF.
lowpower-signoff: views
	@status=0; \
	$(MAKE) compact-final || status=1; \
	$(MAKE) lowpower-final || status=1; \
	$(MAKE) lowpower-checks || status=1; \
	{ $(MAKE) lowpower-extract && $(MAKE) lowpower-handoff-views; } || status=1; \
	$(MAKE) lockstep-ref || status=1; \
	signoff run $(LOWPOWER_CONFIG) || status=1; \
	$(MAKE) lowpower-view-hold-compare || status=1; \
	$(MAKE) lowpower-view-setup-compare || status=1; \
	exit $$status

# The extra bench of the configuration binds a lockstep checker against release 1.4's renamed
# RTL, which make lockstep-ref writes.
# CI: the locked bench on release 1.5's sources, the lockstep compare with release 1.4's RTL,
# the flow through placement with the floorplan, spare-cell and scan check, and the early
# sign-off run on that placement.
lowpower-ci: views
	$(MAKE) lowpower-src
	$(MAKE) lockstep-ref
	signoff run $(LOWPOWER_CONFIG) --only lock,design,bench --out build/signoff/ci_lowpower
	$(MAKE) lockstep
	$(MAKE) lowpower-place
	$(MAKE) lowpower-floorplan-check
	signoff run $(LOWPOWER_CONFIG) --early $(LOWPOWER_DIR)/layout/8_detail_place.def --out build/signoff/early_lowpower

# PLANTED FAULTS
.PHONY: lowpower-layout-floorplan lowpower-placed-db lowpower-floorplan-check lowpower-scan-shift-placed

lowpower-layout-floorplan: lowpower-synth
	$(LOWPOWER_MAKE) layout-floorplan

lowpower-placed-db: lowpower-synth
	$(LOWPOWER_MAKE) $(LOWPOWER_DIR)/layout/8_detail_place.odb $(LOWPOWER_DIR)/layout/8_detail_place.v

lowpower-floorplan-check:
	$(LOWPOWER_MAKE) floorplan-check

lowpower-scan-shift-placed:
	$(LOWPOWER_MAKE) scan-shift SCAN_NETLIST=$(LOWPOWER_DIR)/layout/8_detail_place.v

# BANK CLOCK GATE PICTURE
# One bank's six stage gates, their cluster buffer and their registers, from the routed DEF.
LOWPOWER_PICTURE_BANK ?= 0

$(LOWPOWER_DIR)/layout/bank_gates.png: $(LOWPOWER_DIR)/layout/final.def flow/bank_gates_picture.py flow/pictures.py
	$(PYTHON) flow/bank_gates_picture.py --def $(LOWPOWER_DIR)/layout/final.def $(addprefix --lef ,$(picture_lefs)) \
	  --bank $(LOWPOWER_PICTURE_BANK) --out $@

# TIMING BY PATH CLASS
# The classes that the new gates split, with the new gate enables in place of the load
# enables, on release 1.5's routed layout with its own sign-off extraction.
.PHONY: lowpower-timing-list

lowpower-timing-list:
	$(MAKE) timing-list-1.3 TIMING_LIST_13_TARGET=lowpower-timing-list TIMING_LIST_13_DIR=build/timing_list_1.5 \
	  TIMING_LIST_13_LAYOUT=$(LOWPOWER_DIR)/layout/final.odb TIMING_LIST_13_SIGNOFF=build/signoff/bev_splat_lowpower \
	  TIMING_LIST_13_CLASSES=scripts/gate_split_classes_1.5.txt TIMING_LIST_13_REPORT=runs/23-timing-list-1.5.txt
