# RELEASE 1.6: LAYOUT OF THE SIXTEEN-BANK DERIVATIVE
# Included after flow/bank16.mk. The netlist of bank16-synth runs through release 1.5's stages
# and settings, with a floorplan and macro stage of its own for the sixteen 64-word macros, in
# a sub-make whose folders and stamps are the derivative's own.
BANK16_LAYOUT    := $(BANK16_DIR)/layout
BANK16_CONFIG    := signoff/bev_splat_bank16.toml
BANK16_EXTRACT   := build/signoff/extract_bank16
BANK16_POWER     := signoff/bev_splat_bank16.power.toml
BANK16_MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
BANK16_MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
BANK16_TIMING    := build/signoff/bev_splat_bank16/timing/func
BANK16_TIMING_SPEF := build/signoff/bev_splat_bank16/parasitics/SS.spef

# OUTLINE AND MACROS
# The outline is sized for the specification's 46% starting utilization until the derivative's
# RTL is frozen, and then from the rows and sites in its own outline file. The floorplan check
# holds the start to 45 to 47%.
BANK16_OUTLINE   := bank16/outline.tcl
BANK16_STAGES    := STAGE_SCRIPT_floorplan=flow/bank16/floorplan.tcl STAGE_SCRIPT_macros=flow/bank16/macros.tcl
BANK16_FLOORPLAN_CHECK := --macro-master fakeregfile_64x64 --macro-groups bank16/macros.tcl

# SPARE CELLS
# Release 1.3's rules: a grid of at most 17 um, so every point of the standard-cell area lies
# within 12 um of a group. On the 267.7 x 132.8 um core that is 16 by 5 groups below the macro
# band, 3 by 4 in each strip at the sides, and 4 in each of the 4 channels and 3 gaps.
BANK16_SPARE_GROUPS := 132

# CROSSBAR RELIEF
# The box lies where the global route without it filled 90% of the capacity or more: x 66 to
# 153 um and y 38 to 55 um. A box over the wider 80% contour (x 64 to 174 um, y 33 to 57 um)
# pushed the crossbar cells north against the queue entries under the macro band, and the
# route overflowed along the box's north edge.
BANK16_CROSSBAR_BOX := 0.24,0.28,0.57,0.41

# FROZEN OUTLINE
# Written at the derivative's RTL freeze from the floorplan log, as release 1.3's was.
bank16-outline-freeze: bank16-floorplan
	$(call freeze_outline,$(BANK16_LAYOUT)/logs/floorplan.log,$(BANK16_OUTLINE),Outline of release 1.6 at its RTL freeze$(comma) written by make bank16-outline-freeze from the floorplan log.)

# SRAM CLOCK LEAD
# The macros want 50 ps of hold at every input. With each SRAM clock pin matched to its leaf
# registers, the pins came out 2 to 21 ps after the registers that drive them at FF, and hold
# repair put 1,551 buffers on the SRAM inputs. Without those buffers the inputs missed hold by
# up to 40 ps at FF. Each SRAM clock pin is therefore aimed 50 ps at SS (about 30 ps at FF) ahead
# of its drivers. The inputs had 118 ps of setup slack or more at SS, hold buffers included.
BANK16_SRAM_CLOCK_LEAD := 50

# PORT BUFFERS
# The setup repair after the clock tree took out the buffer behind axi_araddr[4] in both of the
# first two passes, and sign-off's electrical check wants one at every input, so the derivative
# holds the input nets from the clock tree stage on.

BANK16_MAKE = $(BANK16_SYNTH_MAKE) LAYOUT_DIR=$(BANK16_LAYOUT) $(BANK16_STAGES) \
  MACRO_LEF=$(BANK16_MACRO_LEF) MACRO_LIB=$(BANK16_MACRO_LIB) GDS_ALLOW_EMPTY=fakeregfile_64x64 \
  OUTLINE_FILE=$(BANK16_OUTLINE) FLOORPLAN_CHECK_OPTIONS='$(BANK16_FLOORPLAN_CHECK)' \
  SPARE_PITCH=$(COMPACT_SPARE_PITCH) SPARE_GROUPS=$(BANK16_SPARE_GROUPS) SPARE_DISTANCE=$(COMPACT_SPARE_DISTANCE) \
  CLOCK_CLUSTER_BUFFER=$(LOWPOWER_CLUSTER_BUFFER) CROSSBAR_BOX=$(BANK16_CROSSBAR_BOX) \
  CTS_ARGS='$(LOWPOWER_CTS_ARGS)' ROUTE_THREADS=4 KEEP_PORT_BUFFERS=1 SRAM_CLOCK_LEAD=$(BANK16_SRAM_CLOCK_LEAD) \
  SIGNOFF_CONFIG=$(BANK16_CONFIG) EXTRACT_DIR=$(BANK16_EXTRACT) HANDOFF_DIR=$(BANK16_DIR)/views \
  SCAN_DIR=$(BANK16_DIR)/scan SCAN_MACRO_MODEL='models/fakeregfile_64x64.sv models/fakeregfile.sv' \
  EQUIV_WORK=$(BANK16_DIR)/equiv EQUIV_NETLIST=$(BANK16_LAYOUT)/final.v \
  VIEW_CELL=$(BANK16_CELL) VIEW_MACRO_LIB=$(BANK16_MACRO_VIEW) \
  VIEW_HOLD_SIGNOFF=$(BANK16_TIMING)/FF VIEW_SETUP_SIGNOFF=$(BANK16_TIMING)/SS

.PHONY: bank16-outline-freeze bank16-floorplan bank16-place bank16-groute bank16-final bank16-floorplan-check bank16-checks \
  bank16-extract bank16-power-sources bank16-early bank16-drop-placed bank16-timing-list-placed \
  bank16-pictures bank16-release-picture bank16-hold-trace bank16-worst-paths

# STAGES
bank16-floorplan: bank16-synth
	$(BANK16_MAKE) layout-floorplan

bank16-place: bank16-synth
	$(BANK16_MAKE) place

bank16-groute: bank16-place
	$(BANK16_MAKE) groute

bank16-final: bank16-synth
	$(BANK16_MAKE) final

# PROJECT CHECKS ON THE DERIVATIVE'S LAYOUT
# Release 1.5's checks on the derivative's files: floorplan, pins, macro groups, spare cells
# and scan, overflow and pin order, SLVT share, clocks, hold buffers and gate branches, the
# four-state reset check, scan shift through every chain, equivalence of the routed netlist
# with the RTL, and the floorplan check again on the final DEF.
BANK16_OWN_CHECKS = floorplan-check backend-checks scan-shift equiv

bank16-floorplan-check:
	$(BANK16_MAKE) floorplan-check

bank16-checks: bank16-final
	@status=0; \
	for check in $(BANK16_OWN_CHECKS); do $(BANK16_MAKE) $$check || { echo "own check $$check: FAILED"; status=1; }; done; \
	$(MAKE) bank16-xcheck || { echo "own check xcheck: FAILED"; status=1; }; \
	$(BANK16_MAKE) floorplan-check FLOORPLAN_CHECK_DEF=$(BANK16_LAYOUT)/final.def \
	  || { echo "own check floorplan-check on the final DEF: FAILED"; status=1; }; \
	exit $$status

# SUPPLY BUMPS
# The bumps follow the die and the M9 straps, which the power stage fixes, so the feed points
# are taken from the placed layout and serve the drop check before routing as well.
bank16-power-sources: bank16-place
	$(PYTHON) scripts/power_sources.py $(BANK16_LAYOUT)/8_detail_place.def > $(BANK16_POWER).new
	mv $(BANK16_POWER).new $(BANK16_POWER)

# EXTRACTION
bank16-extract: bank16-final bank16-views
	$(BANK16_MAKE) extract

# EARLY SIGN-OFF
bank16-early: bank16-place bank16-views
	signoff run $(BANK16_CONFIG) --early $(BANK16_LAYOUT)/8_detail_place.def --out build/signoff/early_bank16

# DROP AT PLACEMENT
# Sign-off's drop check needs routed wires, so the placed layout's drop is estimated with
# scripts/drop_estimate.tcl at the derivative's bumps. Sign-off's power check on the placed DEF
# simulates the workload and writes each pin's activity before it stops at the extraction, which
# finds no routed net, and the estimate takes that activity. Its power has no clock tree, and
# each clock gate carries the switching of its whole untreed net.
BANK16_PLACED_ACTIVITY := build/signoff/power_bank16_placed/activity/activity.tcl

bank16-drop-placed: bank16-place bank16-views
	-signoff run $(BANK16_CONFIG) -D layout=8_detail_place --only power --out build/signoff/power_bank16_placed
	@test -s $(BANK16_PLACED_ACTIVITY) || { echo "bank16: no workload activity of the placed netlist"; exit 1; }
	@mkdir -p $(BANK16_LAYOUT)/drop
	@DESIGN=$(abspath $(BANK16_LAYOUT)/8_detail_place.odb) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LIB=$(abspath $(BANK16_MACRO_VIEW)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	  ACTIVITY=$(abspath $(BANK16_PLACED_ACTIVITY)) SOURCES=$(abspath $(BANK16_POWER)) MACRO_MW=4 \
	  REPORT=$(abspath $(BANK16_LAYOUT)/drop/placed.txt) \
	  $(PNR) -log $(BANK16_LAYOUT)/drop/placed.log scripts/drop_estimate.tcl > /dev/null \
	  || { tail -n 20 $(BANK16_LAYOUT)/drop/placed.log; exit 1; }
	@cat $(BANK16_LAYOUT)/drop/placed.txt

# TIMING BY PATH CLASS AT PLACEMENT
# Every setup endpoint below 100 ps at SS with ideal clocks and estimated wires, by class, with
# the queue, bank and drain slot registers split by stage.
BANK16_TIMING_DIR := $(BANK16_LAYOUT)/timing

bank16-timing-list-placed: bank16-place bank16-views
	@mkdir -p $(BANK16_TIMING_DIR)
	@DESIGN=$(abspath $(BANK16_LAYOUT)/8_detail_place.odb) SPEF=placement SLACK_MAX=100 \
	  REPORT=$(abspath $(BANK16_TIMING_DIR)/placed.tsv) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LIB=$(abspath $(BANK16_MACRO_VIEW)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	  $(PNR) -log $(BANK16_TIMING_DIR)/placed.log scripts/timing_list.tcl > /dev/null \
	  || { tail -n 20 $(BANK16_TIMING_DIR)/placed.log; exit 1; }
	$(PYTHON) scripts/timing_classes.py $(BANK16_TIMING_DIR)/placed.tsv --pipeline --limit 10 \
	  --title "Release 1.6 placed at SS, ideal clocks. Generated by make $@ (scripts/timing_list.tcl, scripts/timing_classes.py)." \
	  > $(BANK16_TIMING_DIR)/placed.txt
	@sed -n '1,/^$$/p;/^class/,/^$$/p' $(BANK16_TIMING_DIR)/placed.txt

# HOLD BUFFERS BY CLASS
# The hold buffers of the clock tree stage and of the routed layout, by the class of pin that they
# delay, with the clock arrivals at both ends and the buffers of each SRAM input bus, at FF with
# estimated wires.
bank16-hold-trace: bank16-final bank16-views
	@mkdir -p $(BANK16_LAYOUT)/hold
	@for stage in 9_cts final; do \
	  DESIGN=$(abspath $(BANK16_LAYOUT)/$$stage.odb) REPORT=$(abspath $(BANK16_LAYOUT)/hold/$$stage.txt) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIB=$(abspath $(BANK16_MACRO_VIEW)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	  $(PNR) -log $(BANK16_LAYOUT)/hold/$$stage.log scripts/trace_hold_buffers.tcl > /dev/null \
	  || { tail -n 20 $(BANK16_LAYOUT)/hold/$$stage.log; exit 1; }; \
	  echo "$$stage:"; sed -n '2,12p;/^total/p' $(BANK16_LAYOUT)/hold/$$stage.txt; \
	done

# WORST SETUP PATHS
# The five worst setup paths of the routed layout at SS on sign-off's extraction, with the
# positions of their ends, the routed wire along them and their logic depth.
bank16-worst-paths: bank16-final bank16-views
	@test -s $(BANK16_TIMING_SPEF) || { echo "bank16: no sign-off extraction at $(BANK16_TIMING_SPEF)"; exit 1; }
	@mkdir -p $(BANK16_TIMING_DIR)
	@DESIGN=$(abspath $(BANK16_LAYOUT)/final.odb) SPEF=$(abspath $(BANK16_TIMING_SPEF)) COUNT=5 \
	  REPORT=$(abspath $(BANK16_TIMING_DIR)/worst_paths.txt) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LIB=$(abspath $(BANK16_MACRO_VIEW)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	  $(PNR) -log $(BANK16_TIMING_DIR)/worst_paths.log scripts/worst_paths.tcl > /dev/null \
	  || { tail -n 20 $(BANK16_TIMING_DIR)/worst_paths.log; exit 1; }
	@cat $(BANK16_TIMING_DIR)/worst_paths.txt

# PICTURES
# The unit map of the placement, the congestion map of the global route and the routed layout,
# 1100 pixels wide in 64 colours for the run record's images.
bank16-pictures: bank16-final
	convert $(BANK16_LAYOUT)/8_detail_place_units.png -resize 1100x -strip -colors 64 PNG8:runs/images/bank16-1.6-units.png
	convert $(BANK16_LAYOUT)/10_groute_congestion.png -resize 1100x -strip -colors 64 PNG8:runs/images/bank16-1.6-congestion.png
	convert $(BANK16_LAYOUT)/final.png -resize 1100x -strip -colors 64 PNG8:runs/images/bank16-1.6.png
	@ls -l runs/images/bank16-1.6*.png

# The release layout's picture for its run record; the pictures above are those of run 49.
bank16-release-picture: bank16-final
	convert $(BANK16_LAYOUT)/final.png -resize 1100x -strip -colors 64 PNG8:runs/images/bank16-1.6-release.png
	@ls -l runs/images/bank16-1.6-release.png

# HAND-OFF VIEWS
# The views name the hard macro bev_splat_bank16, so that one library can hold it beside
# release 1.5's bev_splat, while the RTL top and sign-off keep bev_splat. They count input hold
# and setup from sign-off's budget origin, as release 1.5.1's do, and carry the spare list.
BANK16_CELL      := bev_splat_bank16
BANK16_VIEWS     := $(BANK16_DIR)/views
BANK16_COMMITTED_VIEWS := views/1.6
BANK16_VIEW_FILES := $(BANK16_CELL).lef $(BANK16_CELL)_ss.lib $(BANK16_CELL)_ff.lib $(BANK16_CELL)_spares.txt

.PHONY: bank16-handoff-views bank16-handoff bank16-handoff-update bank16-view-names bank16-view-names-fail \
  bank16-view-hold-compare bank16-view-setup-compare bank16-kind-view-check

bank16-handoff-views:
	$(BANK16_MAKE) handoff-views VIEW_HOLD_MODEL=early-reference
	$(PYTHON) scripts/spare_list.py --cell $(BANK16_CELL) $(BANK16_LAYOUT)/final.def > $(BANK16_VIEWS)/$(BANK16_CELL)_spares.txt
	@head -n 3 $(BANK16_VIEWS)/$(BANK16_CELL)_spares.txt

bank16-handoff: bank16-final views bank16-views
	$(MAKE) bank16-extract
	$(MAKE) bank16-handoff-views

bank16-handoff-update: bank16-handoff
	@mkdir -p $(BANK16_COMMITTED_VIEWS)
	cp $(addprefix $(BANK16_VIEWS)/,$(BANK16_VIEW_FILES)) $(BANK16_COMMITTED_VIEWS)/
	git status --short $(BANK16_COMMITTED_VIEWS)

# MACRO NAME IN EVERY VIEW
# The LEF MACRO, the Liberty cell and library, the GDS top cell, the netlist's top module and the
# SPEF design all name bev_splat_bank16, and the LEF's pins and their order along the south edge
# are release 1.5's. The check must fail on a copy whose LEF keeps the old name, and on one with
# two pins swapped.
# Use: $(call view_names,FOLDER)
view_names = $(PYTHON) scripts/check_view_names.py --name $(BANK16_CELL) \
  --lef $(1)/$(BANK16_CELL).lef --liberty $(1)/$(BANK16_CELL)_ss.lib --liberty $(1)/$(BANK16_CELL)_ff.lib \
  --gds $(1)/$(BANK16_CELL).gds --verilog $(1)/$(BANK16_CELL).v \
  --spef $(1)/$(BANK16_CELL).spef --spef $(1)/$(BANK16_CELL)_ff.spef --reference-lef views/1.5/bev_splat.lef

bank16-view-names:
	$(call view_names,$(BANK16_VIEWS))

BANK16_NAME_FAULTS := $(BANK16_DIR)/view_name_faults

bank16-view-names-fail:
	@for fault in old_name swapped_pins; do \
	  rm -rf $(BANK16_NAME_FAULTS)/$$fault; mkdir -p $(BANK16_NAME_FAULTS)/$$fault; \
	  cp $(BANK16_VIEWS)/$(BANK16_CELL)* $(BANK16_NAME_FAULTS)/$$fault/; \
	  lef=$(BANK16_NAME_FAULTS)/$$fault/$(BANK16_CELL).lef; \
	  case $$fault in \
	    old_name) sed -i 's/\b$(BANK16_CELL)\b/$(TOP)/' $$lef;; \
	    swapped_pins) sed -i 's/\bup_valid\b/up_swap/; s/\bup_ready\b/up_valid/; s/\bup_swap\b/up_ready/' $$lef;; \
	  esac; \
	  if $(call view_names,$(BANK16_NAME_FAULTS)/$$fault) > $(BANK16_NAME_FAULTS)/$$fault.txt; then \
	    cat $(BANK16_NAME_FAULTS)/$$fault.txt; echo "view names: the check passed views with $$fault"; exit 1; fi; \
	  grep "FAILED" $(BANK16_NAME_FAULTS)/$$fault.txt | head -n 2; \
	  echo "view names: the check failed on $$fault, as it must"; \
	done

# TIMING AT THE PORTS
# The FF view may read at most 2 ps more hold slack than sign-off at any port group, and the SS
# view at most 2 ps more setup slack. Both fail on views with the writer's own input arcs.
bank16-view-hold-compare:
	$(BANK16_MAKE) view-hold-compare VIEW_HOLD_LIB=$(BANK16_VIEWS)/$(BANK16_CELL)_ff.lib
	$(call judge_view,hold,$(BANK16_LAYOUT)/logs/view_hold_ff.txt)

bank16-view-setup-compare:
	$(BANK16_MAKE) view-setup-compare VIEW_SETUP_LIB=$(BANK16_VIEWS)/$(BANK16_CELL)_ss.lib
	$(call judge_view,setup,$(BANK16_LAYOUT)/logs/view_setup_ss.txt)

BANK16_KIND_VIEWS := $(BANK16_DIR)/views_pin

bank16-kind-view-check:
	$(BANK16_MAKE) handoff-views HANDOFF_DIR=$(BANK16_KIND_VIEWS) HANDOFF_LOGS=$(BANK16_KIND_VIEWS)/logs VIEW_HOLD_MODEL=pin
	$(BANK16_MAKE) view-hold-compare view-setup-compare \
	  VIEW_HOLD_LIB=$(BANK16_KIND_VIEWS)/$(BANK16_CELL)_ff.lib VIEW_HOLD_REPORT=$(BANK16_KIND_VIEWS)/logs/view_hold_ff.txt \
	  VIEW_SETUP_LIB=$(BANK16_KIND_VIEWS)/$(BANK16_CELL)_ss.lib VIEW_SETUP_REPORT=$(BANK16_KIND_VIEWS)/logs/view_setup_ss.txt
	$(call expect_failure,hold,$(BANK16_KIND_VIEWS)/logs/view_hold_ff.txt)
	$(call expect_failure,setup,$(BANK16_KIND_VIEWS)/logs/view_setup_ss.txt)

# PLANTED FAULTS
# The layout faults stop at the placed database. The floorplan and its check are the stage
# targets above.
.PHONY: bank16-placed-db bank16-scan-shift-placed

bank16-placed-db: bank16-synth
	$(BANK16_MAKE) $(BANK16_LAYOUT)/8_detail_place.odb $(BANK16_LAYOUT)/8_detail_place.v

bank16-scan-shift-placed:
	$(BANK16_MAKE) scan-shift SCAN_NETLIST=$(BANK16_LAYOUT)/8_detail_place.v

# SIGN-OFF OF RELEASE 1.6
# The layout to GDS, the project's own checks, the extraction and the hand-off views, the whole
# sign-off run, then the views' name check and their timing against the run's.
.PHONY: bank16-signoff bank16-ci

bank16-signoff: views bank16-views
	@status=0; \
	$(MAKE) bank16-final || status=1; \
	$(MAKE) bank16-checks || status=1; \
	{ $(MAKE) bank16-extract && $(MAKE) bank16-handoff-views; } || status=1; \
	signoff run $(BANK16_CONFIG) || status=1; \
	$(MAKE) bank16-view-names || status=1; \
	$(MAKE) bank16-view-hold-compare || status=1; \
	$(MAKE) bank16-view-setup-compare || status=1; \
	exit $$status

# CI: the locked bench on release 1.6's sources, the cycle model on the bench's beats, the
# transaction compare with release 1.5 and its planted fault, the extra bench, the flow through
# placement with the floorplan, spare-cell and scan check, and the early sign-off run.
bank16-ci: views bank16-views
	$(MAKE) bank16-src
	signoff run $(BANK16_CONFIG) --only lock,design,bench --out build/signoff/ci_bank16
	$(MAKE) bank16-verify-ci
	$(MAKE) bank16-txn-plant
	$(MAKE) bank16-place
	$(MAKE) bank16-floorplan-check
	$(MAKE) bank16-early
