# LAYOUT SETTINGS
LAYOUT_DIR     := build/layout
LAYOUT_THREADS := 4
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
MACRO_LEF      ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB      ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SYNTH_NETLIST  ?= build/synth/bev_splat.v
FUNC_SDC       ?= constraints/bev_splat_func.sdc
FLOW_SDC       ?= constraints/bev_splat_flow.sdc
PIN_ORDER      := flow/pin_order.txt
OPENROAD       ?= openroad
PYTHON         ?= python3
TIME           ?= /usr/bin/time

layout_environment := \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
  LAYOUT_THREADS=$(LAYOUT_THREADS) \
  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
  FUNC_SDC=$(abspath $(FUNC_SDC)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) \
  PIN_ORDER=$(abspath $(PIN_ORDER)) \
  MACRO_LEF=$(MACRO_LEF) \
  MACRO_LIB=$(MACRO_LIB)$(if $(layout_settings), $(layout_settings))

# STAGE SCRIPTS
# A stage runs flow/STAGE.tcl, or the script that STAGE_SCRIPT_<stage> names, so that a
# derivative can run a stage of its own (STAGE_SCRIPT_macros=flow/bank16/macros.tcl).
stage_script = $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl)

# STAGES
# Each stage is redone when the hash of its inputs changes. The stamp is
# rewritten only then, so its date tells make whether the stage is stale.
# Arguments: stage, database written, inputs besides its own script.
define layout_stage
$(LAYOUT_DIR)/stamps/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D) $(LAYOUT_DIR)/logs
	@sha256sum $(3) flow/setup.tcl $(call stage_script,$(1)) > $$@.list
	@echo '$$(layout_environment)' >> $$@.list
	@sha256sum < $$@.list > $$@.new
	@rm $$@.list
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(2).odb: $(LAYOUT_DIR)/stamps/$(1).sha256
	$$(if $$(PNR),,$$(error PNR is not set: include tools/tools.mk))
	@echo "layout stage $(1), log in $(LAYOUT_DIR)/logs/$(1).log"
	@$(layout_environment) $(TIME) -f '$(1): %e s, %M KB' -o $(LAYOUT_DIR)/logs/$(1).time \
	  $$(PNR) -log $(LAYOUT_DIR)/logs/$(1).log $(call stage_script,$(1)) > /dev/null \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@grep -h "^FLOORPLAN\|^SCAN\|^PINS\|^MACRO\|^CHECK\|^tns\|^wns" $(LAYOUT_DIR)/logs/$(1).log || true
	@cat $(LAYOUT_DIR)/logs/$(1).time
endef

$(eval $(call layout_stage,floorplan,1_floorplan,$(SYNTH_NETLIST) $(MACRO_LEF) $(MACRO_LIB) $(wildcard $(OUTLINE_FILE)) flow/floorplan_common.tcl))
$(eval $(call layout_stage,scan_swap,2_scan_swap,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,pins,3_pins,$(LAYOUT_DIR)/2_scan_swap.odb $(PIN_ORDER)))
$(eval $(call layout_stage,macros,4_macros,$(LAYOUT_DIR)/3_pins.odb))
$(eval $(call layout_stage,power,5_power,$(LAYOUT_DIR)/4_macros.odb))
$(eval $(call layout_stage,global_place,6_global_place,$(LAYOUT_DIR)/5_power.odb $(FLOW_SDC) $(FUNC_SDC) flow/constraints.tcl flow/units.tcl $(if $(SPARE_PITCH),flow/spares.tcl)))
$(eval $(call layout_stage,scan_stitch,7_scan_stitch,$(LAYOUT_DIR)/6_global_place.odb $(FLOW_SDC) $(FUNC_SDC)))
$(eval $(call layout_stage,detail_place,8_detail_place,$(LAYOUT_DIR)/7_scan_stitch.odb $(FUNC_SDC) flow/constraints.tcl flow/checks.tcl))

PLACED_DEF := $(LAYOUT_DIR)/8_detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/8_detail_place.v

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/8_detail_place.odb
	@test -s $@

# PICTURE
$(LAYOUT_DIR)/8_detail_place.png: $(LAYOUT_DIR)/8_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEF=$(MACRO_LEF) \
	  PICTURE_DEF=$(LAYOUT_DIR)/8_detail_place.def PICTURE=$@ \
	  $(OPENROAD) -exit -no_splash -log $(LAYOUT_DIR)/logs/picture.log flow/picture.tcl
	@test -s $@

# UNIT PICTURE
# The unit map is taken from the placed database, whose instance names the DEF shares.
picture_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF)

$(LAYOUT_DIR)/8_detail_place_units.txt: $(LAYOUT_DIR)/8_detail_place.odb flow/units.tcl flow/write_units.tcl
	$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
	@mkdir -p $(LAYOUT_DIR)/logs
	@UNITS_DB=$< UNITS_FILE=$@ $(PNR) -log $(LAYOUT_DIR)/logs/units.log flow/write_units.tcl > /dev/null \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/units.log; exit 1; }
	@grep -h "^unit " $(LAYOUT_DIR)/logs/units.log

$(LAYOUT_DIR)/8_detail_place_units.png: $(PLACED_DEF) $(LAYOUT_DIR)/8_detail_place_units.txt flow/pictures.py
	$(PYTHON) flow/pictures.py units --def $(PLACED_DEF) $(addprefix --lef ,$(picture_lefs)) \
	  --units $(LAYOUT_DIR)/8_detail_place_units.txt --out $@

# FLOORPLAN AND SCAN CHECK
# Releases 1.0 and 1.1 start at 46% utilization. The 1.2 GHz grade sets UTILIZATION_CEILING,
# the highest starting utilization at which its global route had no overflow, and the compact
# outline sets a floor as well. SPARE_PITCH makes the check count and measure the spare cells.
# A derivative with other macros or another macro floorplan names them in FLOORPLAN_CHECK_OPTIONS.
FLOORPLAN_CHECK_DEF ?= $(LAYOUT_DIR)/8_detail_place.def
FLOORPLAN_CHECK_OPTIONS ?=

floorplan-check: $(LAYOUT_DIR)/8_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py \
	  --def $(FLOORPLAN_CHECK_DEF) \
	  --start-def $(LAYOUT_DIR)/5_power.def \
	  --pin-order $(PIN_ORDER) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(MACRO_LEF) \
	  --flow flow $(if $(UTILIZATION_CEILING),--utilization-ceiling $(UTILIZATION_CEILING)) \
	  $(if $(UTILIZATION_FLOOR),--utilization-floor $(UTILIZATION_FLOOR)) \
	  $(if $(SPARE_PITCH),--spare-groups $(SPARE_GROUPS) --spare-distance $(SPARE_DISTANCE)) \
	  $(FLOORPLAN_CHECK_OPTIONS)

# TARGETS
layout-floorplan: $(LAYOUT_DIR)/5_power.odb
place-global: $(LAYOUT_DIR)/7_scan_stitch.odb
place: $(LAYOUT_DIR)/8_detail_place.odb $(LAYOUT_DIR)/8_detail_place.png floorplan-check

.PHONY: FORCE floorplan-check layout-floorplan place-global place
FORCE:
