include tools/tools.mk

TOP = bev_splat
RTL_FILES = $(sort $(wildcard rtl/*.sv))
FUNC_SDC = constraints/bev_splat_func.sdc
SHIFT_SDC = constraints/bev_splat_shift.sdc
FLOW_SDC = constraints/bev_splat_flow.sdc
SIGNOFF_CONFIG = signoff/bev_splat.toml

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/bev_splat.v
SYNTH_SDC = $(SYNTH_DIR)/bev_splat.sdc

# The layout stages set these to their last placed design.
PLACED_DEF ?= build/layout/placed.def
PLACED_NETLIST ?= build/layout/placed.v

.DELETE_ON_ERROR:
.PHONY: all synth power-sources views handoff sim xcheck equiv signoff-early signoff ci ci-signoff ci-model ci-scan FORCE

all: synth

# CONTENT STAMPS
# A stage depends on build/NAME.sha alone. The stamp is rewritten only when
# the names or contents of the stage's inputs change, so a fresh checkout with
# new file dates redoes nothing that a restored build/ already holds.
# Use: $(eval $(call stage_inputs,NAME,FILES))
# A build of the 1.2 GHz grade sets STAMP_DIR to its own folder and CORE_PERIOD_PS to its
# period, which then counts as an input too. The compact outline of release 1.3 and the clock
# clusters and crossbar box of release 1.5 set the layout settings below, which reach only the
# layout stages.
STAMP_DIR ?= build
grade_settings = $(if $(CORE_PERIOD_PS),CORE_PERIOD_PS=$(CORE_PERIOD_PS))
OUTLINE_FILE ?= flow/outline.tcl
compact_settings = $(if $(FLOORPLAN_UTILIZATION),FLOORPLAN_UTILIZATION=$(FLOORPLAN_UTILIZATION)) \
  $(if $(filter-out flow/outline.tcl,$(OUTLINE_FILE)),OUTLINE_FILE=$(abspath $(OUTLINE_FILE))) \
  $(if $(SPARE_PITCH),SPARE_PITCH=$(SPARE_PITCH)) \
  $(if $(END_BANK_STRAPS),END_BANK_STRAPS=$(END_BANK_STRAPS))
lowpower_settings = $(if $(CLOCK_CLUSTER_BUFFER),CLOCK_CLUSTER_BUFFER=$(CLOCK_CLUSTER_BUFFER)) \
  $(if $(CROSSBAR_BOX),CROSSBAR_BOX=$(CROSSBAR_BOX)) $(if $(RECOVERY_MARGINS),RECOVERY_MARGINS=$(RECOVERY_MARGINS))
bank16_settings = $(if $(KEEP_PORT_BUFFERS),KEEP_PORT_BUFFERS=$(KEEP_PORT_BUFFERS))
layout_settings = $(strip $(grade_settings) $(compact_settings) $(lowpower_settings) $(bank16_settings))

define stage_inputs
$(STAMP_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $(if $(grade_settings),echo '$(grade_settings)';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

# SYNTHESIS
$(eval $(call stage_inputs,synth,$(RTL_FILES) $(FLOW_SDC) $(FUNC_SDC) tools/synth.tcl tools/tools.mk))

synth: $(SYNTH_NETLIST)

# The flow SDC reads the functional one from its own folder, so both are
# copied next to the netlist.
$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(grade_settings) $(SYNTH) $(SYNTH_DIR) $(FLOW_SDC) $(TOP) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(SYNTH_DIR)/bev_splat_func.sdc
	cp $(FLOW_SDC) $(SYNTH_SDC)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@test -s $@

# LAYOUT
# flow/layout.mk holds the stages from the floorplan to routing. It reads
# $(SYNTH_NETLIST) and the SDC files above, runs each stage with $(PNR), and
# sets PLACED_DEF and PLACED_NETLIST. Its target place ends after scan
# stitching and placement, which is as far as CI goes.
-include flow/layout.mk
-include flow/backend.mk
-include flow/scan.mk
-include flow/saturation.mk
-include flow/grade.mk
-include flow/compact.mk
-include flow/compact_eco.mk
-include flow/lowpower.mk
-include flow/lockstep.mk
-include flow/viewfix.mk
-include flow/power_groups.mk
-include flow/timing_list_1.3.mk
-include flow/bank16.mk
-include flow/bank16_verify.mk
-include flow/bank16_layout.mk

# SUPPLY BUMPS
# The bump feed points for the drop check follow the die and its M9 straps,
# which are frozen with the outline, so the file is generated once from the
# final layout and committed.
power-sources: $(LAYOUT_DIR)/final.def
	python3 scripts/power_sources.py $< > signoff/bev_splat.power.toml.new
	mv signoff/bev_splat.power.toml.new signoff/bev_splat.power.toml

# VIEWS
# The SRAM's power view without its internal power, since the limits count each
# SRAM at a fixed power of its own.
MACRO_VIEW = build/views/fakeregfile_128x64.lib

views: $(MACRO_VIEW)

$(MACRO_VIEW): scripts/macro_power_view.py
	python3 scripts/macro_power_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

# SIMULATION
SIM_FILES = $(sort $(wildcard tb/*.sv)) $(RTL_FILES) models/fakeregfile_128x64.sv models/fakeregfile.sv tests/models/icg_model.sv
SIM_TESTS = random forward passes drain checksum axi reset_core reset_axi reset_both workload
SIM_SEED ?= 1

sim:
	@mkdir -p build/sim
	@failed=""; \
	for test in $(SIM_TESTS); do \
	  if $(SIM) $(SIM_FILES) --top $(TOP)_tb --seed $(SIM_SEED) +test=$$test > build/sim/$$test.log 2>&1; then \
	    echo "sim $$test: passed"; \
	  else \
	    echo "sim $$test: FAILED, see build/sim/$$test.log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	grep -h "FIGURE" build/sim/workload.log 2>/dev/null || true; \
	test -z "$$failed" || { echo "sim failed:$$failed"; exit 1; }

# FOUR-STATE RESET CHECK
XCHECK_FILES = tests/xcheck/bev_splat_xcheck_tb.sv $(RTL_FILES) models/fakeregfile_128x64.sv models/fakeregfile.sv tests/models/icg_model.sv

XCHECK_DIR ?= build/xcheck

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(SIM) $(XCHECK_FILES) --top $(TOP)_xcheck_tb > $(XCHECK_DIR)/xcheck.log 2>&1 \
	  || { tail -n 20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -h "XCHECK" $(XCHECK_DIR)/xcheck.log
	@grep -q "XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# EQUIVALENCE
# The netlist is proved against the RTL with the hints of the synthesis that
# produced it, so EQUIV_NETLIST must come from the current $(SYNTH_NETLIST).
EQUIV_NETLIST ?= $(PLACED_NETLIST)
EQUIV_WORK ?= build/equiv

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(EQUIV) --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages --work $(EQUIV_WORK) $(RTL_FILES)

# SIGN-OFF
EARLY_INPUT ?= $(PLACED_DEF)

signoff-early: $(EARLY_INPUT) views
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out build/signoff/early

# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, SDC and the pin
# order, for the integrator. Each Liberty view is written in a session of its
# own from the sign-off command's extraction of its corner.
HANDOFF_DIR ?= build/layout/views
# The hard macro's name in the views where it is not the RTL top's, and the SRAM view that the
# views are timed with
VIEW_CELL ?=
VIEW_MACRO_LIB ?= $(MACRO_VIEW)
HANDOFF_LOGS ?= $(LAYOUT_DIR)/logs
EXTRACT_DIR ?= build/signoff/extract
HANDOFF_SPEF_SS ?= $(EXTRACT_DIR)/parasitics/SS.spef
HANDOFF_SPEF_FF ?= $(EXTRACT_DIR)/parasitics/FF.spef
COMMITTED_VIEWS = bev_splat.lef bev_splat_ss.lib bev_splat_ff.lib

.PHONY: extract handoff-views handoff-update view-hold-compare

handoff: final views
	$(MAKE) extract
	$(MAKE) handoff-views
	$(MAKE) eco-handoff
	$(MAKE) grade-handoff
	$(MAKE) compact-handoff
	$(MAKE) compact-eco-handoff
	$(MAKE) lowpower-handoff

# EXTRACTION
# The extraction runs alone, into a folder of its own, ahead of the full
# sign-off run. That run empties its folder first, and its rebuilt check needs
# the views of this layout before it starts.
$(eval $(call stage_inputs,extract,$(LAYOUT_DIR)/final.def $(SIGNOFF_CONFIG)))

extract: $(EXTRACT_DIR)/parasitics/SS.spef

$(EXTRACT_DIR)/parasitics/SS.spef: $(STAMP_DIR)/extract.sha $(MACRO_VIEW)
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(EXTRACT_DIR)
	@test -s $@

$(EXTRACT_DIR)/parasitics/FF.spef: $(EXTRACT_DIR)/parasitics/SS.spef
	@test -s $@

# handoff-views writes the views of the layout and SPEF files as they stand,
# into HANDOFF_DIR. The old views are removed first, so that a failed session
# cannot leave the rebuilt check comparing those of an earlier layout.
handoff-views:
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	rm -f $(HANDOFF_DIR)/bev_splat*
	rm -rf $(VIEW_SDC_CHECKS)
	for corner in ss ff; do \
	  case $$corner in ss) spef=$(abspath $(HANDOFF_SPEF_SS));; ff) spef=$(abspath $(HANDOFF_SPEF_FF));; esac; \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) LAYOUT_THREADS=4 \
	  FUNC_SDC=$(abspath $(FUNC_SDC)) MACRO_LIB=$(abspath $(VIEW_MACRO_LIB)) VIEW_CORNER=$$corner \
	  VIEWS_DIR=$(abspath $(HANDOFF_DIR)) VIEW_SPEF=$$spef VIEW_CELL=$(VIEW_CELL) $(grade_settings) \
	  VIEW_CHECK_DIR=$(abspath $(VIEW_SDC_CHECKS)) \
	  $(PNR) -log $(HANDOFF_LOGS)/views_$$corner.log flow/views.tcl > /dev/null \
	  || { tail -n 20 $(HANDOFF_LOGS)/views_$$corner.log; exit 1; }; \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
	  FUNC_SDC=$(abspath $(FUNC_SDC)) MACRO_LIB=$(abspath $(VIEW_MACRO_LIB)) VIEW_CORNER=$$corner \
	  VIEWS_DIR=$(abspath $(HANDOFF_DIR)) VIEW_SPEF=$$spef VIEW_CELL=$(VIEW_CELL) $(grade_settings) \
	  VIEW_CHECK_DIR=$(abspath $(VIEW_SDC_CHECKS)) \
	  $(PNR) -log $(HANDOFF_LOGS)/view_sdc_$$corner.log flow/view_sdc.tcl > /dev/null \
	  || { tail -n 20 $(HANDOFF_LOGS)/view_sdc_$$corner.log; exit 1; }; \
	done
	$(if $(VIEW_CELL),$(PYTHON) scripts/rename_gds_top.py $(HANDOFF_DIR)/$(VIEW_CELL).gds --from $(TOP) --to $(VIEW_CELL))
	cp flow/pin_order.txt $(HANDOFF_DIR)/
	$(call view_sdc_check,ss,$(HANDOFF_DIR)/$(VIEW_NAME)_ss.sdc,$(VIEW_SDC_CHECKS)/ss.txt)
	$(call view_sdc_check,ff,$(HANDOFF_DIR)/$(VIEW_NAME)_ff.sdc,$(VIEW_SDC_CHECKS)/ff.txt)
	ls -l $(HANDOFF_DIR)

# STAND-ALONE SDC
# Each corner's SDC is read in a plain session with the netlist and that corner's SPEF, and
# every port delay must equal the one that sign-off's budget gives from the clock's edge at the
# pins, which the views stage wrote beside it.
VIEW_NAME = $(or $(VIEW_CELL),$(TOP))
VIEW_SDC_CHECKS = $(HANDOFF_LOGS)/view_sdc

# Use: $(call view_sdc_check,CORNER,SDC,REPORT)
define view_sdc_check
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIB=$(abspath $(VIEW_MACRO_LIB)) VIEW_CORNER=$(1) VIEW_CELL=$(VIEW_NAME) \
	  VIEW_NETLIST=$(abspath $(HANDOFF_DIR))/$(VIEW_NAME).v \
	  VIEW_SPEF=$(abspath $(HANDOFF_DIR))/$(VIEW_NAME)$(if $(filter ff,$(1)),_ff).spef \
	  VIEW_SDC=$(abspath $(2)) SIGNED_OFF_BUDGETS=$(abspath $(VIEW_SDC_CHECKS))/$(VIEW_NAME)_$(1)_budgets.tsv \
	  REPORT=$(abspath $(3)) \
	  $(PNR) -log $(basename $(3)).log scripts/check_view_sdc.tcl > /dev/null \
	  || { tail -n 5 $(basename $(3)).log; exit 1; }
	@cat $(3)
endef

# The check is seen to fail on the SDC that the views carried before, the functional one less
# its driving cells, which sources the helper, and on the stand-alone one with its budgets
# counted from the clock's edge at the pins.
.PHONY: view-sdc-check-fail
view-sdc-check-fail:
	@bad=$(VIEW_SDC_CHECKS)/fail; mkdir -p $$bad; \
	grep -v '^set_driving_cell' $(FUNC_SDC) > $$bad/helper.sdc; \
	sed -e 's|^set \([a-z_]*\)_arrival .*$$|set \1_arrival 0|' $(HANDOFF_DIR)/$(VIEW_NAME)_ss.sdc > $$bad/pin_edge.sdc; \
	for case in helper:'cannot be read alone' pin_edge:'apart from sign-off'; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  if $(MAKE) --no-print-directory view-sdc-check-one VIEW_SDC_ONE=$$bad/$$name.sdc \
	    VIEW_SDC_ONE_REPORT=$$bad/$$name.txt > $$bad/$$name.out 2>&1; then \
	    echo "view SDC check passed $$name.sdc, which it must fail"; exit 1; fi; \
	  grep -q "$$reason" $$bad/$$name.out $$bad/$$name.log \
	    || { echo "view SDC check failed $$name.sdc without saying '$$reason'"; tail -n 5 $$bad/$$name.out; exit 1; }; \
	  echo "view SDC check fails $$name.sdc: $$(grep -h -m 1 'check_view_sdc:' $$bad/$$name.log | head -n 1)"; \
	done

.PHONY: view-sdc-check-one
view-sdc-check-one:
	$(call view_sdc_check,ss,$(VIEW_SDC_ONE),$(VIEW_SDC_ONE_REPORT))

# PICTURE
# Release 1.0's routed layout, 1100 pixels wide in 64 colours, for the run record of the
# constraint change that rebuilt every level (run 56).
.PHONY: release-picture
release-picture: final
	convert $(LAYOUT_DIR)/final.png -resize 1100x -strip -colors 64 PNG8:runs/images/release-1.0.png
	@ls -l runs/images/release-1.0.png

# COMMITTED VIEWS
# The LEF and Liberty in views/ are the ones the integrator receives. After a
# new layout they are renewed here and committed, since the rebuilt check of
# the sign-off run holds them to the views just built.
handoff-update: handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) views/
	git status --short views

# HOLD AND SETUP AT THE PORTS
# The FF view is timed in a one-cell wrapper under the functional SDC, and its
# worst hold slack for each group of ports is set beside sign-off's FF figure.
# The SS view is timed the same way for setup against sign-off's SS figure.
# Both fail only on an input that they cannot find or read.
VIEW_HOLD_LIB ?= $(HANDOFF_DIR)/bev_splat_ff.lib
VIEW_HOLD_SIGNOFF ?= build/signoff/bev_splat/timing/func/FF
VIEW_HOLD_REPORT ?= $(HANDOFF_LOGS)/view_hold_ff.txt
VIEW_SETUP_LIB ?= $(HANDOFF_DIR)/bev_splat_ss.lib
VIEW_SETUP_SIGNOFF ?= build/signoff/bev_splat/timing/func/SS
VIEW_SETUP_REPORT ?= $(HANDOFF_LOGS)/view_setup_ss.txt

.PHONY: view-setup-compare

# Use: $(call view_compare,CHECK,CORNER,LIB,SIGNOFF,REPORT)
define view_compare
	@mkdir -p $(dir $(5))
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIB=$(abspath $(VIEW_MACRO_LIB)) VIEW_CHECK=$(1) VIEW_CORNER=$(2) \
	  VIEW_LIB=$(abspath $(3)) VIEW_CELL=$(VIEW_CELL) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	  SIGNOFF_TIMING=$(abspath $(4)) VIEW_REPORT=$(abspath $(5)) $(grade_settings) \
	  $(PNR) -log $(basename $(5)).log scripts/view_hold_compare.tcl > /dev/null \
	  || { tail -n 20 $(basename $(5)).log; exit 1; }
	@cat $(5)
endef

view-hold-compare:
	$(call view_compare,hold,ff,$(VIEW_HOLD_LIB),$(VIEW_HOLD_SIGNOFF),$(VIEW_HOLD_REPORT))

view-setup-compare:
	$(call view_compare,setup,ss,$(VIEW_SETUP_LIB),$(VIEW_SETUP_SIGNOFF),$(VIEW_SETUP_REPORT))

# FULL SIGN-OFF
# Everything from the sources to GDS, the project's own checks of what the
# sign-off command does not measure, the hand-off views with the check of their SDC
# (shown failing once on bad input), then the command
# itself, for release 1.0, then for the ECO of release 1.1, the 1.2 GHz grade of release
# 1.2, the compact outline of release 1.3, its metal-only ECO of release 1.4, the
# lower-power release 1.5, and the sixteen-bank release 1.6. Every step runs
# even when an earlier one fails, and the target fails if any did.
OWN_CHECKS = floorplan-check backend-checks xcheck scan-shift

signoff: views
	@status=0; \
	$(MAKE) final || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "own check $$check: FAILED"; status=1; }; done; \
	{ $(MAKE) extract && $(MAKE) handoff-views && $(MAKE) view-sdc-check-fail; } || status=1; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) compact-signoff || status=1; \
	$(MAKE) compact-eco-signoff || status=1; \
	$(MAKE) lowpower-signoff || status=1; \
	$(MAKE) bank16-signoff || status=1; \
	exit $$status

# LANDING TEST
# Sign-off of the sources and the bench, the model's tests, the flow through
# placement with its floorplan and scan check, equivalence of the placed
# netlist, the early sign-off run on the placed design, the reset check, the
# patched bench of release 1.1 under its own configuration and under the 1.2 GHz grade's
# and the compact outline's, the compact outline's flow through placement, release 1.4's
# patched bench under its own configuration, release 1.5's bench, lockstep compare with
# release 1.4 and flow through placement, and release 1.6's bench, model check, transaction
# compare with release 1.5, extra bench and flow through placement.
PYTEST ?= python3 -m pytest

CI_STEPS = ci-signoff ci-model place equiv signoff-early xcheck ci-scan eco-ci grade-ci compact-ci compact-eco-ci \
  lowpower-ci bank16-ci

ci: views
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci step $$step: FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff: views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-model:
	$(PYTEST) -q tests

ci-scan: $(PLACED_NETLIST)
	$(MAKE) scan-shift SCAN_NETLIST=$(PLACED_NETLIST)