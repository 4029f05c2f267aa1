# BACK-END SETTINGS
# Included after flow/layout.mk, whose settings and placed database it takes up.
ROUTE_THREADS := 8
TOP_CELL      := bev_splat
GDS_ALLOW_EMPTY ?= fakeregfile_128x64
# An ECO reads sign-off's extraction of the final layout where a run has left one.
ECO_SPEF_SS   ?= $(wildcard build/signoff/bev_splat/parasitics/SS.spef)
ECO_SPEF_FF   ?= $(wildcard build/signoff/bev_splat/parasitics/FF.spef)

backend_environment = \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
  LAYOUT_THREADS=$(LAYOUT_THREADS) \
  ROUTE_THREADS=$(ROUTE_THREADS) \
  FUNC_SDC=$(abspath $(FUNC_SDC)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) \
  SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
  MACRO_LEF=$(MACRO_LEF) \
  MACRO_LIB=$(MACRO_LIB) \
  CTS_ARGS='$(CTS_ARGS)' \
  PNR_SETTINGS_TCL=$(if $(PNR_SETTINGS_TCL),$(abspath $(PNR_SETTINGS_TCL)))$(if $(layout_settings), $(layout_settings))

# Only the ECO reads sign-off's extraction. Kept out of the other stages' settings, so that a
# sign-off run does not make the layout stages look stale.
eco_environment = \
  ECO_SPEF_SS=$(if $(ECO_SPEF_SS),$(abspath $(ECO_SPEF_SS))) \
  ECO_SPEF_FF=$(if $(ECO_SPEF_FF),$(abspath $(ECO_SPEF_FF)))

cell_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF)
cell_gds := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# STAMPS
# A stamp holds the hash of a stage's inputs and settings, and is rewritten only when that
# changes, so its date alone tells make that the stage is stale.
# Arguments: stamp name, inputs, settings of this stage alone.
define content_stamp
$(LAYOUT_DIR)/stamps/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D) $(LAYOUT_DIR)/logs
	@{ sha256sum $(2); echo '$$(backend_environment) $(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Arguments: stage, script, database written, inputs besides the scripts, settings of this
# stage alone.
define backend_stage
$(call content_stamp,$(1),$(4) flow/corners.tcl $(call stage_script,$(2)),$(5))

$(LAYOUT_DIR)/$(3).odb: $(LAYOUT_DIR)/stamps/$(1).sha256
	$$(if $$(PNR),,$$(error PNR is not set: include tools/tools.mk))
	@echo "layout stage $(1), log in $(LAYOUT_DIR)/logs/$(1).log"
	@$$(backend_environment) $(5) $(TIME) -f '$(1): %e s, %M KB' -o $(LAYOUT_DIR)/logs/$(1).time \
	  $$(PNR) -log $(LAYOUT_DIR)/logs/$(1).log $(call stage_script,$(2)) > /dev/null \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@grep -h "^balance\|^SRAM\|^first global\|^ECO\|^tns\|^wns\|^worst slack" $(LAYOUT_DIR)/logs/$(1).log || true
	@cat $(LAYOUT_DIR)/logs/$(1).time
	@test -s $$@
endef

# STAGES
# SRAM_CLOCK_LEAD reaches the clock tree stage alone, so that setting it leaves the placement as
# it stands.
cts_settings = $(if $(SRAM_CLOCK_LEAD),SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD))

$(eval $(call backend_stage,cts,cts,9_cts,$(LAYOUT_DIR)/8_detail_place.odb $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC) scripts/report_clocks.tcl flow/clock_clusters.tcl,$$(cts_settings)))
$(eval $(call backend_stage,groute,route_global,10_groute,$(LAYOUT_DIR)/9_cts.odb $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call backend_stage,droute,route_detail,final,$(LAYOUT_DIR)/10_groute.odb $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC) flow/sizing_recovery.tcl))
$(eval $(call backend_stage,eco,eco,eco,$(LAYOUT_DIR)/final.odb $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(ECO_SPEF_SS) $(ECO_SPEF_FF),$$(eco_environment)))

$(LAYOUT_DIR)/9_cts.def: $(LAYOUT_DIR)/9_cts.odb
	@test -s $@
$(LAYOUT_DIR)/10_groute.def $(LAYOUT_DIR)/reports/10_overflow.txt: $(LAYOUT_DIR)/10_groute.odb
	@test -s $@
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb
	@test -s $@
$(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/eco.v: $(LAYOUT_DIR)/eco.odb
	@test -s $@

# GDS
# The GDS is merged from a DEF; an ECO's DEF gives its own GDS beside it.
$(eval $(call content_stamp,gds_final,$(LAYOUT_DIR)/final.def flow/gds.py $(cell_lefs) $(cell_gds)))
$(eval $(call content_stamp,gds_eco,$(LAYOUT_DIR)/eco.def flow/gds.py $(cell_lefs) $(cell_gds)))

$(LAYOUT_DIR)/%.gds: $(LAYOUT_DIR)/stamps/gds_%.sha256
	$(PYTHON) flow/gds.py --def $(LAYOUT_DIR)/$*.def --top $(TOP_CELL) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(cell_lefs)) $(addprefix --gds ,$(cell_gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@.new > $(LAYOUT_DIR)/logs/gds_$*.log 2>&1 \
	  || { cat $(LAYOUT_DIR)/logs/gds_$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $(LAYOUT_DIR)/logs/gds_$*.log

# PICTURE
$(eval $(call content_stamp,picture_final,$(LAYOUT_DIR)/final.def flow/picture.tcl))

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/stamps/picture_final.sha256
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEF=$(MACRO_LEF) \
	  PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE=$@ \
	  $(OPENROAD) -exit -no_splash -log $(LAYOUT_DIR)/logs/picture_final.log flow/picture.tcl > /dev/null
	@test -s $@

# CONGESTION PICTURE
# Usage is counted from the guides, and capacity is scaled to the resource of the router's
# final congestion table in the stage's log.
$(LAYOUT_DIR)/10_groute.guide: $(LAYOUT_DIR)/10_groute.odb
	@test -s $@

$(LAYOUT_DIR)/10_groute_congestion.png: $(LAYOUT_DIR)/10_groute.def $(LAYOUT_DIR)/10_groute.guide flow/pictures.py
	$(PYTHON) flow/pictures.py congestion --def $(LAYOUT_DIR)/10_groute.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(MACRO_LEF) \
	  --guide $(LAYOUT_DIR)/10_groute.guide --log $(LAYOUT_DIR)/logs/groute.log --out $@

# PROJECT CHECKS
# Each exits non-zero on a miss and on an input that it cannot read.
check-overflow-pins: $(LAYOUT_DIR)/10_groute.def $(LAYOUT_DIR)/reports/10_overflow.txt
	$(PYTHON) scripts/check_overflow_pins.py --overflow $(LAYOUT_DIR)/reports/10_overflow.txt \
	  --def $(LAYOUT_DIR)/10_groute.def --pin-order $(PIN_ORDER)

check-slvt: $(LAYOUT_DIR)/final.def
	$(PYTHON) scripts/check_slvt.py $(LAYOUT_DIR)/final.def

report-hold-buffers: $(LAYOUT_DIR)/final.odb
	@DESIGN=$(abspath $<) REPORT=$(abspath $(LAYOUT_DIR)/reports/hold_buffers.txt) \
	  $(PNR) -log $(LAYOUT_DIR)/logs/hold_buffers.log scripts/count_hold_buffers.tcl > /dev/null \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/hold_buffers.log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/hold_buffers.txt

report-clocks: $(LAYOUT_DIR)/final.odb
	@$(backend_environment) DESIGN=$(abspath $(LAYOUT_DIR)/final.odb) REPORT_DIR=$(abspath $(LAYOUT_DIR)/reports) \
	  $(PNR) -log $(LAYOUT_DIR)/logs/report_clocks.log scripts/report_clocks.tcl > /dev/null \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/report_clocks.log; exit 1; }
	@sed -n '/^Clock insertion/,$$p' $(LAYOUT_DIR)/logs/report_clocks.log | grep -v "^wrote"

# Clock branches of the worst setup paths at SS and hold paths at FF, on the
# router's extraction of the final layout.
report-gate-branches: $(LAYOUT_DIR)/final.odb
	@for corner in ss ff; do \
	  $(backend_environment) DESIGN=$(abspath $<) SPEF=$(abspath $(LAYOUT_DIR)/final.spef) CORNER=$$corner \
	  REPORT=$(abspath $(LAYOUT_DIR)/reports/gate_branches_$$corner.txt) \
	  $(PNR) -log $(LAYOUT_DIR)/logs/gate_branches_$$corner.log scripts/gate_branches.tcl > /dev/null \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/gate_branches_$$corner.log; exit 1; }; \
	  cat $(LAYOUT_DIR)/reports/gate_branches_$$corner.txt; \
	done

backend-checks: check-overflow-pins check-slvt report-clocks report-hold-buffers report-gate-branches

# TARGETS
cts: $(LAYOUT_DIR)/9_cts.odb
groute: $(LAYOUT_DIR)/10_groute.odb check-overflow-pins
droute: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
picture: $(LAYOUT_DIR)/final.png
eco: $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.gds
# The unit and congestion pictures need the klayout and numpy modules, so they are made
# here rather than with the placement.
final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.png \
  $(LAYOUT_DIR)/8_detail_place_units.png $(LAYOUT_DIR)/10_groute_congestion.png backend-checks

.PHONY: cts groute droute gds picture eco final backend-checks check-overflow-pins check-slvt report-clocks report-hold-buffers report-gate-branches
