# RELEASE 1.3: THE COMPACT OUTLINE
# Included after flow/grade.mk. The compact derivative has the function of release 1.1 at the
# core period of release 1.0, with release 1.0's ports and south pin order, on a smaller 2:1
# outline, with spare cells. Its sources are a copy of release 1.1's patched sources. Every
# stage runs through the same rules and scripts as release 1.0, in a sub-make whose folders
# and stamps are the derivative's own, and with the layout settings below, which the other
# releases leave unset.
COMPACT_DIR     := build/compact
COMPACT_SRC     := $(COMPACT_DIR)/src
COMPACT_CONFIG  := signoff/bev_splat_compact.toml
COMPACT_RTL      = $(addprefix $(COMPACT_SRC)/,$(RTL_FILES))
COMPACT_EXTRACT := build/signoff/extract_compact
COMPACT_COMMITTED_VIEWS := views/1.3
COMPACT_POWER   := signoff/bev_splat_compact.power.toml

# OUTLINE
# The floorplan stage takes only row counts at which the SRAMs' M4 pins stay on the track
# grid. The nearest below the die-area goal is 388 rows, whose widest core needs 56.9%
# starting utilization. We plan 57.5% and hold the start to 57.0 to 58.0%. The outline file
# is written once the first routed layout at this outline has passed the drop check, and from
# then on fixes the rows and sites.
COMPACT_UTILIZATION := 0.575
COMPACT_UTILIZATION_FLOOR := 57.0
COMPACT_UTILIZATION_CEILING := 58.0
COMPACT_OUTLINE := compact/outline.tcl

# SPARE CELLS
# A grid of at most 17 um puts every point of the standard-cell area within 12 um of a group:
# 13 by 5 groups below the SRAM row, and 2 in each of the 9 strips beside and between the
# SRAMs.
COMPACT_SPARE_PITCH := 17
COMPACT_SPARE_GROUPS := 83
COMPACT_SPARE_DISTANCE := 12.0

# SUPPLY GRID
# Denser M7 straps over the end pairs of SRAMs, the plan's first remedy for the drop at the
# banks farthest from a VDD bump.
COMPACT_END_BANK_STRAPS := 1

COMPACT_MAKE = $(MAKE) STAMP_DIR=$(COMPACT_DIR) END_BANK_STRAPS=$(COMPACT_END_BANK_STRAPS) \
  RTL_FILES='$(COMPACT_RTL)' SYNTH_DIR=$(COMPACT_DIR)/synth LAYOUT_DIR=$(COMPACT_DIR)/layout \
  FLOORPLAN_UTILIZATION=$(COMPACT_UTILIZATION) OUTLINE_FILE=$(COMPACT_OUTLINE) \
  UTILIZATION_FLOOR=$(COMPACT_UTILIZATION_FLOOR) UTILIZATION_CEILING=$(COMPACT_UTILIZATION_CEILING) \
  SPARE_PITCH=$(COMPACT_SPARE_PITCH) SPARE_GROUPS=$(COMPACT_SPARE_GROUPS) SPARE_DISTANCE=$(COMPACT_SPARE_DISTANCE) \
  SIGNOFF_CONFIG=$(COMPACT_CONFIG) EXTRACT_DIR=$(COMPACT_EXTRACT) HANDOFF_DIR=$(COMPACT_DIR)/views \
  SCAN_DIR=$(COMPACT_DIR)/scan EQUIV_WORK=$(COMPACT_DIR)/equiv EQUIV_NETLIST=$(COMPACT_DIR)/layout/final.v \
  XCHECK_FILES='$(COMPACT_SRC)/tests/xcheck/bev_splat_xcheck_tb.sv $(COMPACT_RTL) models/fakeregfile_128x64.sv models/fakeregfile.sv tests/models/icg_model.sv' \
  XCHECK_DIR=$(COMPACT_DIR)/xcheck VIEW_HOLD_SIGNOFF=build/signoff/bev_splat_compact/timing/func/FF

.PHONY: compact-src compact-synth compact-floorplan compact-place compact-groute compact-final compact-checks \
  compact-extract compact-handoff-views compact-handoff compact-handoff-update compact-signoff compact-ci \
  compact-power-sources compact-outline-freeze compact-view-hold-compare

# SOURCES
$(eval $(call stage_inputs,compact_src,$(STAMP_DIR)/eco_src.sha))

compact-src: $(COMPACT_SRC)/applied

$(COMPACT_SRC)/applied: $(STAMP_DIR)/compact_src.sha $(ECO_SRC)/applied
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_DIR)
	cp -r $(ECO_SRC) $(COMPACT_SRC)
	rm -f $(COMPACT_SRC)/applied $(COMPACT_SRC)/patch.log
	@touch $@

# STAGES
compact-synth: compact-src
	$(COMPACT_MAKE) synth

compact-floorplan: compact-synth
	$(COMPACT_MAKE) layout-floorplan

compact-place: compact-synth
	$(COMPACT_MAKE) place

compact-groute: compact-place
	$(COMPACT_MAKE) groute

compact-final: compact-synth
	$(COMPACT_MAKE) final

# FROZEN OUTLINE
# Writes the rows and sites of the current floorplan into the derivative's outline file.
# $(call freeze_outline,FLOORPLAN LOG,OUTLINE FILE,TITLE LINE)
comma := ,
define freeze_outline
	@sed -n 's/^FLOORPLAN core .*(\([0-9]*\) rows, \([0-9]*\) sites).*/\1 \2/p' $(1) \
	  | { read rows sites && test -n "$$sites" && printf '%s\n' "# $(3)" \
	  "set frozen_rows $$rows" "set frozen_sites $$sites" > $(2); }
	cat $(2)
endef

compact-outline-freeze: compact-floorplan
	$(call freeze_outline,$(COMPACT_DIR)/layout/logs/floorplan.log,$(COMPACT_OUTLINE),Compact outline of release 1.3$(comma) written by make compact-outline-freeze from the floorplan log.)

# SUPPLY BUMPS
# The derivative's own feed points, from its routed layout, by the generator of release 1.0's.
compact-power-sources: compact-final
	$(PYTHON) scripts/power_sources.py $(COMPACT_DIR)/layout/final.def > $(COMPACT_POWER).new
	mv $(COMPACT_POWER).new $(COMPACT_POWER)

# PROJECT CHECKS ON THE DERIVATIVE'S LAYOUT
# The checks of release 1.0 on the derivative's files: floorplan, pins, spare cells and scan
# (with its utilization band), overflow and pin order, SLVT share, clock insertion of both
# trees, hold buffers and gate branches, the four-state reset check, scan shift through every
# chain, and equivalence of the routed netlist with the RTL.
# The floorplan check runs again on the final DEF, where the spare cells must still stand
# fixed, tied and unloaded after the clock tree, repair and routing.
COMPACT_OWN_CHECKS = floorplan-check backend-checks xcheck scan-shift equiv

compact-checks: compact-final
	@status=0; \
	for check in $(COMPACT_OWN_CHECKS); do $(COMPACT_MAKE) $$check || { echo "own check $$check: FAILED"; status=1; }; done; \
	$(COMPACT_MAKE) floorplan-check FLOORPLAN_CHECK_DEF=$(COMPACT_DIR)/layout/final.def \
	  || { echo "own check floorplan-check on the final DEF: FAILED"; status=1; }; \
	exit $$status

# EXTRACTION AND VIEWS
# The hand-off views gain a list of the spare cells by group, type and position.
compact-extract: compact-final views
	$(COMPACT_MAKE) extract

compact-handoff-views:
	$(COMPACT_MAKE) handoff-views
	$(PYTHON) scripts/spare_list.py $(COMPACT_DIR)/layout/final.def > $(COMPACT_DIR)/views/bev_splat_spares.txt
	@head -n 3 $(COMPACT_DIR)/views/bev_splat_spares.txt

compact-handoff: compact-final views
	$(MAKE) compact-extract
	$(MAKE) compact-handoff-views

compact-handoff-update: compact-handoff
	@mkdir -p $(COMPACT_COMMITTED_VIEWS)
	cp $(addprefix $(COMPACT_DIR)/views/,$(COMMITTED_VIEWS) bev_splat_spares.txt) $(COMPACT_COMMITTED_VIEWS)/
	git status --short $(COMPACT_COMMITTED_VIEWS)

compact-view-hold-compare:
	$(COMPACT_MAKE) view-hold-compare

# SIGN-OFF OF RELEASE 1.3
# The frozen check compares the derivative's ports and pin order with release 1.0's final DEF.
compact-signoff: views
	@status=0; \
	$(MAKE) $(RELEASE_DIR)/final.def || status=1; \
	$(MAKE) compact-final || status=1; \
	$(MAKE) compact-checks || status=1; \
	{ $(MAKE) compact-extract && $(MAKE) compact-handoff-views; } || status=1; \
	signoff run $(COMPACT_CONFIG) || status=1; \
	exit $$status

# CI: the locked bench of release 1.1 on the derivative's sources, its flow through placement
# with the floorplan, spare-cell and scan check, and the early sign-off run on that placement.
compact-ci: views
	$(MAKE) compact-src
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out build/signoff/ci_compact
	$(MAKE) compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_DIR)/layout/8_detail_place.def --out build/signoff/early_compact

# PLANTED FAULTS
compact-layout-floorplan: compact-synth
	$(COMPACT_MAKE) layout-floorplan

compact-placed-db: compact-synth
	$(COMPACT_MAKE) $(COMPACT_DIR)/layout/8_detail_place.odb $(COMPACT_DIR)/layout/8_detail_place.v

compact-floorplan-check:
	$(COMPACT_MAKE) floorplan-check

compact-scan-shift-placed:
	$(COMPACT_MAKE) scan-shift SCAN_NETLIST=$(COMPACT_DIR)/layout/8_detail_place.v

.PHONY: compact-layout-floorplan compact-placed-db compact-floorplan-check compact-scan-shift-placed
