# RELEASE 1.2: THE 1.2 GHZ SPEED GRADE
# Included after flow/saturation.mk. The grade is the function of release 1.1 on release 1.0's
# outline and pins, with a new layout closed at a core period of 833.33 ps. Its sources are a
# copy of release 1.1's patched sources, with the grade's own RTL patch applied after the
# release 1.1 patch where there is one. Every stage then runs through the same rules as
# release 1.0, in a sub-make whose folders, stamps and period are the grade's own, so that
# nothing here changes what builds releases 1.0 and 1.1.
GRADE_PERIOD_PS := 833.33
GRADE_DIR       := build/grade
GRADE_SRC       := $(GRADE_DIR)/src
GRADE_PATCH     := $(wildcard grade/rtl.patch)
GRADE_CONFIG    := signoff/bev_splat_1200.toml
GRADE_RTL        = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_EXTRACT   := build/signoff/extract_1200
GRADE_COMMITTED_VIEWS := views/1.2

# STARTING UTILIZATION
# The outline is frozen, not the utilization. The grade's synthesis starts at 46.60% on the
# frozen outline, and its global route there had no overflow. The ceiling is that figure
# rounded up to the next tenth, so the check fails on any growth that no route has cleared.
GRADE_UTILIZATION_CEILING := 46.7

GRADE_MAKE = $(MAKE) STAMP_DIR=$(GRADE_DIR) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
  RTL_FILES='$(GRADE_RTL)' SYNTH_DIR=$(GRADE_DIR)/synth LAYOUT_DIR=$(GRADE_DIR)/layout \
  UTILIZATION_CEILING=$(GRADE_UTILIZATION_CEILING) SIGNOFF_CONFIG=$(GRADE_CONFIG) \
  EXTRACT_DIR=$(GRADE_EXTRACT) HANDOFF_DIR=$(GRADE_DIR)/views SCAN_DIR=$(GRADE_DIR)/scan \
  EQUIV_WORK=$(GRADE_DIR)/equiv EQUIV_NETLIST=$(GRADE_DIR)/layout/final.v \
  XCHECK_FILES='$(GRADE_SRC)/tests/xcheck/bev_splat_xcheck_tb.sv $(GRADE_RTL) models/fakeregfile_128x64.sv models/fakeregfile.sv tests/models/icg_model.sv' \
  XCHECK_DIR=$(GRADE_DIR)/xcheck VIEW_HOLD_SIGNOFF=build/signoff/bev_splat_1200/timing/func/FF

.PHONY: grade-src grade-synth grade-place grade-groute grade-final grade-checks grade-extract \
  grade-handoff-views grade-handoff grade-handoff-update grade-signoff grade-ci

# SOURCES
# Release 1.1's patched copy, taken whole, and the grade's RTL patch on top, which must apply
# exactly as the release 1.1 patch must.
$(eval $(call stage_inputs,grade_src,$(STAMP_DIR)/eco_src.sha $(GRADE_PATCH)))

grade-src: $(GRADE_SRC)/applied

$(GRADE_SRC)/applied: $(STAMP_DIR)/grade_src.sha $(ECO_SRC)/applied
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_DIR)
	cp -r $(ECO_SRC) $(GRADE_SRC)
	rm -f $(GRADE_SRC)/applied $(GRADE_SRC)/patch.log
	$(if $(GRADE_PATCH),patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC) \
	  < $(GRADE_PATCH) > $(GRADE_SRC)/grade_patch.log 2>&1 \
	  || { cat $(GRADE_SRC)/grade_patch.log; echo "grade: the patch does not apply"; exit 1; })
	$(if $(GRADE_PATCH),@if grep -qi "offset\|fuzz\|reject\|failed" $(GRADE_SRC)/grade_patch.log; then \
	  cat $(GRADE_SRC)/grade_patch.log; echo "grade: the patch does not apply cleanly"; exit 1; fi)
	@touch $@

# STAGES
grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place: grade-synth
	$(GRADE_MAKE) place

grade-groute: grade-place
	$(GRADE_MAKE) groute

grade-final: grade-synth
	$(GRADE_MAKE) final

# PROJECT CHECKS ON THE GRADE'S LAYOUT
# The checks of release 1.0 on the grade's files: floorplan and pins (with the grade's
# utilization ceiling), overflow and pin order, SLVT share, clock insertion of both trees,
# hold buffers and gate branches, the four-state reset check, scan shift through every
# chain, and equivalence of the routed netlist with the grade's RTL.
GRADE_OWN_CHECKS = floorplan-check backend-checks xcheck scan-shift equiv

grade-checks: grade-final
	@status=0; \
	for check in $(GRADE_OWN_CHECKS); do $(GRADE_MAKE) $$check || { echo "own check $$check: FAILED"; status=1; }; done; \
	exit $$status

# EXTRACTION AND VIEWS
grade-extract: grade-final views
	$(GRADE_MAKE) extract

grade-handoff-views:
	$(GRADE_MAKE) handoff-views

grade-handoff: grade-final views
	$(MAKE) grade-extract
	$(MAKE) grade-handoff-views

grade-handoff-update: grade-handoff
	@mkdir -p $(GRADE_COMMITTED_VIEWS)
	cp $(addprefix $(GRADE_DIR)/views/,$(COMMITTED_VIEWS)) $(GRADE_COMMITTED_VIEWS)/
	git status --short $(GRADE_COMMITTED_VIEWS)

grade-view-hold-compare:
	$(GRADE_MAKE) view-hold-compare

# SIGN-OFF OF RELEASE 1.2
# The frozen check compares the grade's footprint with release 1.0's final DEF.
grade-signoff: views
	@status=0; \
	$(MAKE) $(RELEASE_DIR)/final.def || status=1; \
	$(MAKE) grade-final || status=1; \
	$(MAKE) grade-checks || status=1; \
	{ $(MAKE) grade-extract && $(MAKE) grade-handoff-views; } || status=1; \
	signoff run $(GRADE_CONFIG) || status=1; \
	exit $$status

# CI: the locked bench of release 1.1 on the grade's sources, at the grade's period.
grade-ci: views
	$(MAKE) grade-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/ci_1200

# TIMING LIST
# Every negative setup endpoint at SS under the grade's clocks, sorted by class and capture
# clock. grade-timing-list-1.1 times release 1.1's routed database with its sign-off
# extraction, which orders the grade's fixes. grade-timing-list does the same on the
# grade's routed layout, and grade-timing-list-placed on its placement.
define timing_list
	@mkdir -p $(dir $(3))
	@CORE_PERIOD_PS=$(GRADE_PERIOD_PS) DESIGN=$(abspath $(1)) SPEF=$(if $(filter placement,$(2)),placement,$(abspath $(2))) REPORT=$(abspath $(3)) $(if $(SLACK_MAX),SLACK_MAX=$(SLACK_MAX)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIB=$(abspath $(MACRO_VIEW)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	  $(PNR) -log $(basename $(3)).log scripts/timing_list.tcl > /dev/null \
	  || { tail -n 20 $(basename $(3)).log; exit 1; }
	$(PYTHON) scripts/timing_classes.py $(3) --title "$(4). Generated by make $@ (scripts/timing_list.tcl, scripts/timing_classes.py)." > $(basename $(3)).txt
	@sed -n '1,/^$$/p;/^class/,/^$$/p' $(basename $(3)).txt
endef

grade-timing-list-1.1: views
	$(MAKE) eco-extract
	$(call timing_list,$(ECO_DIR)/final.odb,$(ECO_EXTRACT_DIR)/parasitics/SS.spef,$(GRADE_DIR)/timing/release_1.1.tsv,Release 1.1 routed (run 29) at SS under the grade's clocks)

grade-timing-list: grade-extract
	$(call timing_list,$(GRADE_DIR)/layout/final.odb,$(GRADE_EXTRACT)/parasitics/SS.spef,$(GRADE_DIR)/timing/final.tsv,The grade's routed layout at SS with its sign-off extraction)

.PHONY: grade-timing-list-1.1 grade-timing-list grade-view-hold-compare

# PLANTED FAULTS
# Targets that the faults of the grade's sign-off configuration build and run: the RTL
# faults reach the grade through its copy of the sources, the synchronizer fault is read
# from the netlist of the DEF after the power grid, and the pin and scan faults from the
# placed design.
grade-layout-floorplan: grade-synth
	$(GRADE_MAKE) layout-floorplan

grade-placed-db: grade-synth
	$(GRADE_MAKE) $(GRADE_DIR)/layout/8_detail_place.odb $(GRADE_DIR)/layout/8_detail_place.v

grade-floorplan-check:
	$(GRADE_MAKE) floorplan-check

grade-scan-shift-placed:
	$(GRADE_MAKE) scan-shift SCAN_NETLIST=$(GRADE_DIR)/layout/8_detail_place.v

.PHONY: grade-layout-floorplan grade-placed-db grade-floorplan-check grade-scan-shift-placed

grade-timing-list-placed: views
	$(call timing_list,$(GRADE_DIR)/layout/8_detail_place.odb,placement,$(GRADE_DIR)/timing/placed.tsv,The grade at placement with ideal clocks and estimated wires)

.PHONY: grade-timing-list-placed
