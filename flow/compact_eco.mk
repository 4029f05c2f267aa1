# RELEASE 1.4: BUS ERRORS, A METAL-ONLY ECO ON THE COMPACT OUTLINE
# Included after flow/compact.mk. The patch in eco/ goes onto a copy of release 1.3's sources,
# whose synthesis is the reference of the equivalence checks. The logic of the change is
# written in spare gates in eco/bus_error.gates and wired into release 1.3's routed database:
# no cell is added, removed, moved or resized, and only the touched nets are routed again.
CECO_DIR        := build/compact_eco
CECO_SRC        := $(CECO_DIR)/src
CECO_SYNTH_DIR  := $(CECO_DIR)/synth
CECO_NETLIST    := $(CECO_DIR)/netlist
CECO_LAYOUT     := $(CECO_DIR)/layout
CECO_PATCH_FILE := eco/bus_error.patch
CECO_GATES      := eco/bus_error.gates
CECO_CONFIG     := signoff/bev_splat_compact_eco.toml
CECO_RTL         = $(addprefix $(CECO_SRC)/,$(RTL_FILES))
CECO_EXTRACT    := build/signoff/extract_compact_eco
CECO_VIEWS      := $(CECO_DIR)/views
CECO_COMMITTED_VIEWS := views/1.4
CECO_START      := $(COMPACT_DIR)/layout
# The chain whose axi_clk part, after its lockup latch, takes the two new flops.
CECO_SCAN_CHAIN := 6

.PHONY: compact-eco-src compact-eco-synth compact-eco-netlist compact-eco-prove compact-eco-sim compact-eco-xcheck \
  compact-eco-route compact-eco-layout compact-eco-checks compact-eco-extract compact-eco-handoff-views \
  compact-eco-handoff compact-eco-handoff-update compact-eco-signoff compact-eco-ci

# PATCHED SOURCES
$(eval $(call stage_inputs,compact_eco_src,$(STAMP_DIR)/eco_src.sha $(CECO_PATCH_FILE)))

compact-eco-src: $(CECO_SRC)/applied

$(CECO_SRC)/applied: $(STAMP_DIR)/compact_eco_src.sha $(COMPACT_SRC)/applied
	rm -rf $(CECO_SRC)
	mkdir -p $(CECO_DIR)
	cp -r $(COMPACT_SRC) $(CECO_SRC)
	rm -f $(CECO_SRC)/applied
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(CECO_SRC) < $(CECO_PATCH_FILE) \
	  > $(CECO_SRC)/patch.log 2>&1 || { cat $(CECO_SRC)/patch.log; echo "compact eco: the patch does not apply"; exit 1; }
	@if grep -qi "offset\|fuzz\|reject\|failed" $(CECO_SRC)/patch.log; then \
	  cat $(CECO_SRC)/patch.log; echo "compact eco: the patch does not apply cleanly"; exit 1; fi
	@touch $@

$(CECO_RTL): $(CECO_SRC)/applied
	@test -s $@

# SYNTHESIS OF THE PATCHED RTL
$(eval $(call stage_inputs,compact_eco_synth,$(CECO_RTL) $(FLOW_SDC) $(FUNC_SDC) tools/synth.tcl tools/tools.mk))

compact-eco-synth: $(CECO_SYNTH_DIR)/bev_splat.v

$(CECO_SYNTH_DIR)/bev_splat.v: $(STAMP_DIR)/compact_eco_synth.sha $(CECO_SRC)/applied
	rm -rf $(CECO_SYNTH_DIR)
	mkdir -p $(CECO_SYNTH_DIR)
	$(SYNTH) $(CECO_SYNTH_DIR) $(FLOW_SDC) $(TOP) $(CECO_RTL) > $(CECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(CECO_SYNTH_DIR)/synth.log; exit 1; }
	@test -s $@

# NETLIST PATCH
# The spare gates of eco/bus_error.gates are assigned to free spares near their pins, and the
# patched netlist is compared with the patched synthesis over random patterns before any
# wire is drawn.
$(eval $(call stage_inputs,compact_eco_netlist,$(STAMP_DIR)/compact_eco_synth.sha $(CECO_GATES) \
  $(CECO_START)/final.v $(CECO_START)/final.def $(CECO_START)/reports/scan_chains.txt \
  scripts/metal_eco.py scripts/functional_eco.py))

compact-eco-netlist: $(CECO_NETLIST)/patch.tcl

$(CECO_NETLIST)/patch.tcl: $(STAMP_DIR)/compact_eco_netlist.sha $(CECO_SYNTH_DIR)/bev_splat.v
	@mkdir -p $(CECO_NETLIST)
	$(PYTHON) scripts/metal_eco.py --routed $(CECO_START)/final.v --def $(CECO_START)/final.def \
	  --synth $(CECO_SYNTH_DIR)/bev_splat.v --liberty $(ECO_LIBERTY) --gates $(CECO_GATES) \
	  --chains $(CECO_START)/reports/scan_chains.txt --chain $(CECO_SCAN_CHAIN) \
	  --patch $@.new --netlist $(CECO_NETLIST)/patched.v --chains-out $(CECO_NETLIST)/scan_chains.txt \
	  --used $(CECO_NETLIST)/used_spares.txt --renamed $(CECO_NETLIST)/renamed.txt --report $(CECO_NETLIST)/report.txt
	@mv $@.new $@

$(CECO_NETLIST)/patched.v $(CECO_NETLIST)/scan_chains.txt $(CECO_NETLIST)/used_spares.txt \
  $(CECO_NETLIST)/renamed.txt: $(CECO_NETLIST)/patch.tcl
	@test -s $@

# The spare flops take the names of their registers in the proof's copy of the netlist.
# The netlist patch again, from the files as they stand and into a folder of its own, for the
# planted faults.
CECO_NETLIST_CHECK := $(CECO_DIR)/netlist_check

compact-eco-netlist-check:
	@mkdir -p $(CECO_NETLIST_CHECK)
	$(PYTHON) scripts/metal_eco.py --routed $(CECO_START)/final.v --def $(CECO_START)/final.def \
	  --synth $(CECO_SYNTH_DIR)/bev_splat.v --liberty $(ECO_LIBERTY) --gates $(CECO_GATES) \
	  --chains $(CECO_START)/reports/scan_chains.txt --chain $(CECO_SCAN_CHAIN) \
	  --patch $(CECO_NETLIST_CHECK)/patch.tcl --netlist $(CECO_NETLIST_CHECK)/patched.v \
	  --chains-out $(CECO_NETLIST_CHECK)/scan_chains.txt --used $(CECO_NETLIST_CHECK)/used_spares.txt \
	  --renamed $(CECO_NETLIST_CHECK)/renamed.txt --report $(CECO_NETLIST_CHECK)/report.txt

compact-eco-prove: $(CECO_NETLIST)/patch.tcl
	$(EQUIV) --netlist $(CECO_NETLIST)/patched.v --renamed $(CECO_NETLIST)/renamed.txt --stages $(CECO_SYNTH_DIR)/stages \
	  --work $(CECO_DIR)/equiv_patch $(CECO_RTL)

# SIMULATION OF THE PATCHED RTL
CECO_SIM_FILES = $(sort $(wildcard $(CECO_SRC)/tb/*.sv)) $(CECO_RTL) models/fakeregfile_128x64.sv models/fakeregfile.sv tests/models/icg_model.sv
CECO_SIM_TESTS = $(SIM_TESTS) saturation bus_error

compact-eco-sim: $(CECO_SRC)/applied
	@mkdir -p $(CECO_DIR)/sim
	@failed=""; \
	for test in $(CECO_SIM_TESTS); do \
	  if $(SIM) $(CECO_SIM_FILES) --top $(TOP)_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) +test=$$test > $(CECO_DIR)/sim/$$test.log 2>&1; then \
	    echo "compact eco sim $$test: passed"; \
	  else \
	    echo "compact eco sim $$test: FAILED, see $(CECO_DIR)/sim/$$test.log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	grep -h "FIGURE" $(CECO_DIR)/sim/workload.log 2>/dev/null || true; \
	test -z "$$failed" || { echo "compact eco sim failed:$$failed"; exit 1; }

compact-eco-xcheck: $(CECO_SRC)/applied
	$(MAKE) xcheck XCHECK_DIR=$(CECO_DIR)/xcheck \
	  XCHECK_FILES='$(CECO_SRC)/tests/xcheck/bev_splat_xcheck_tb.sv $(CECO_RTL) models/fakeregfile_128x64.sv models/fakeregfile.sv tests/models/icg_model.sv'

# LAYOUT
# One stage reads release 1.3's routed database, applies the patch and routes the touched
# nets. Its stamp holds the contents of its inputs.
ceco_environment = $(subst LAYOUT_DIR=$(abspath $(LAYOUT_DIR)),LAYOUT_DIR=$(abspath $(CECO_LAYOUT)),$(backend_environment)) \
  ECO_START=../../compact/layout/final ECO_PATCH=$(abspath $(CECO_NETLIST)/patch.tcl)

$(CECO_LAYOUT)/stamps/route.sha256: $(CECO_START)/final.odb $(CECO_NETLIST)/patch.tcl flow/corners.tcl flow/metal_eco.tcl \
  $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	@mkdir -p $(@D) $(CECO_LAYOUT)/logs $(CECO_LAYOUT)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo '$(ceco_environment)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CECO_LAYOUT)/final.odb: $(CECO_LAYOUT)/stamps/route.sha256
	$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
	@echo "metal ECO, log in $(CECO_LAYOUT)/logs/route.log"
	@$(ceco_environment) $(TIME) -f 'route: %e s, %M KB' -o $(CECO_LAYOUT)/logs/route.time \
	  $(PNR) -log $(CECO_LAYOUT)/logs/route.log flow/metal_eco.tcl > /dev/null \
	  || { tail -n 20 $(CECO_LAYOUT)/logs/route.log; exit 1; }
	@grep -h "^ECO\|^tns\|^wns\|^worst slack" $(CECO_LAYOUT)/logs/route.log || true
	@cat $(CECO_LAYOUT)/logs/route.time
	@test -s $@

$(CECO_LAYOUT)/final.def $(CECO_LAYOUT)/final.v $(CECO_LAYOUT)/eco_groute.def \
  $(CECO_LAYOUT)/reports/eco_overflow.txt: $(CECO_LAYOUT)/final.odb
	@test -s $@

# The chain report of the ECO is the netlist patch's, with the new flops in their places.
$(CECO_LAYOUT)/reports/scan_chains.txt: $(CECO_NETLIST)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call content_stamp,gds_compact_eco,$(CECO_LAYOUT)/final.def flow/gds.py $(cell_lefs) $(cell_gds)))

$(CECO_LAYOUT)/final.gds: $(LAYOUT_DIR)/stamps/gds_compact_eco.sha256
	$(PYTHON) flow/gds.py --def $(CECO_LAYOUT)/final.def --top $(TOP_CELL) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(cell_lefs)) $(addprefix --gds ,$(cell_gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@.new > $(CECO_LAYOUT)/logs/gds.log 2>&1 \
	  || { cat $(CECO_LAYOUT)/logs/gds.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $(CECO_LAYOUT)/logs/gds.log

# PICTURE
# The register block's corner in the south-east, with the used spares and the new nets.
CECO_PICTURE_WINDOW := 128 0 213.7 58

$(CECO_LAYOUT)/final.png: $(CECO_LAYOUT)/final.def $(CECO_NETLIST)/used_spares.txt flow/metal_eco_picture.py flow/pictures.py
	$(PYTHON) flow/metal_eco_picture.py --def $(CECO_LAYOUT)/final.def --used $(CECO_NETLIST)/used_spares.txt \
	  $(addprefix --lef ,$(cell_lefs)) --window $(CECO_PICTURE_WINDOW) --out $@

compact-eco-route: $(CECO_LAYOUT)/final.odb
compact-eco-layout: $(CECO_LAYOUT)/final.gds $(CECO_LAYOUT)/reports/scan_chains.txt $(CECO_LAYOUT)/final.png

# PROJECT CHECKS ON THE ECO'S LAYOUT
# They read the files as they stand, so compact-eco-checks makes the layout first.
# The checks of release 1.3 on the ECO's files: floorplan, pins, spares and scan, with the
# spares that the ECO uses; overflow and pin order; SLVT share; clock insertion and hold
# buffers; the four-state reset check on the patched RTL; scan shift through every chain; and
# equivalence of the routed netlist with the patched RTL.
CECO_USED ?= $(CECO_NETLIST)/used_spares.txt

compact-eco-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py --def $(CECO_LAYOUT)/final.def --start-def $(COMPACT_DIR)/layout/5_power.def \
	  --pin-order $(PIN_ORDER) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(MACRO_LEF) --flow flow \
	  --utilization-floor $(COMPACT_UTILIZATION_FLOOR) --utilization-ceiling $(COMPACT_UTILIZATION_CEILING) \
	  --spare-groups $(COMPACT_SPARE_GROUPS) --spare-distance $(COMPACT_SPARE_DISTANCE) \
	  --used-spares $(CECO_USED)

compact-eco-check-overflow-pins:
	$(PYTHON) scripts/check_overflow_pins.py --overflow $(CECO_LAYOUT)/reports/eco_overflow.txt \
	  --def $(CECO_LAYOUT)/eco_groute.def --pin-order $(PIN_ORDER)

compact-eco-check-slvt:
	$(PYTHON) scripts/check_slvt.py $(CECO_LAYOUT)/final.def

# The release's rules for these would rebuild the stages behind final.odb in this folder, so
# the scripts are called here.
compact-eco-report-clocks:
	@$(ceco_environment) DESIGN=$(abspath $(CECO_LAYOUT)/final.odb) REPORT_DIR=$(abspath $(CECO_LAYOUT)/reports) \
	  $(PNR) -log $(CECO_LAYOUT)/logs/report_clocks.log scripts/report_clocks.tcl > /dev/null \
	  || { tail -n 20 $(CECO_LAYOUT)/logs/report_clocks.log; exit 1; }
	@sed -n '/^Clock insertion/,$$p' $(CECO_LAYOUT)/logs/report_clocks.log | grep -v "^wrote"
	@DESIGN=$(abspath $(CECO_LAYOUT)/final.odb) REPORT=$(abspath $(CECO_LAYOUT)/reports/hold_buffers.txt) \
	  $(PNR) -log $(CECO_LAYOUT)/logs/hold_buffers.log scripts/count_hold_buffers.tcl > /dev/null \
	  || { tail -n 20 $(CECO_LAYOUT)/logs/hold_buffers.log; exit 1; }
	@cat $(CECO_LAYOUT)/reports/hold_buffers.txt

compact-eco-scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(CECO_LAYOUT)/final.v --chains $(CECO_LAYOUT)/reports/scan_chains.txt \
	  --liberty-dir $(PLATFORM_DIR)/lib/NLDM --cell-models $(PLATFORM_DIR)/verilog/stdcell \
	  --macro-model models/fakeregfile_128x64.sv --macro-model models/fakeregfile.sv --work $(CECO_DIR)/scan --simulator '$(SIM)'

compact-eco-equiv:
	$(EQUIV) --netlist $(CECO_LAYOUT)/final.v --renamed $(CECO_NETLIST)/renamed.txt --stages $(CECO_SYNTH_DIR)/stages --work $(CECO_DIR)/equiv $(CECO_RTL)

# The metal and via layers whose shapes differ from release 1.3's GDS, the masks that the ECO
# costs.
compact-eco-masks:
	$(PYTHON) scripts/gds_layer_diff.py --before $(CECO_START)/final.gds --after $(CECO_LAYOUT)/final.gds \
	  $(addprefix --lef ,$(filter-out $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef,$(cell_lefs))) \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp > $(CECO_LAYOUT)/reports/mask_layers.txt
	@cat $(CECO_LAYOUT)/reports/mask_layers.txt

CECO_OWN_CHECKS = compact-eco-floorplan-check compact-eco-check-overflow-pins compact-eco-check-slvt \
  compact-eco-report-clocks compact-eco-xcheck compact-eco-scan-shift compact-eco-equiv compact-eco-masks

compact-eco-checks: compact-eco-layout
	@status=0; \
	for check in $(CECO_OWN_CHECKS); do $(MAKE) $$check || { echo "own check $$check: FAILED"; status=1; }; done; \
	exit $$status

.PHONY: compact-eco-floorplan-check compact-eco-check-overflow-pins compact-eco-check-slvt compact-eco-report-clocks \
  compact-eco-scan-shift compact-eco-equiv compact-eco-netlist-check compact-eco-masks

# EXTRACTION AND VIEWS OF RELEASE 1.4
# The spare list marks the cells that the ECO uses.
$(eval $(call stage_inputs,compact_eco_extract,$(CECO_LAYOUT)/final.def $(CECO_CONFIG)))

compact-eco-extract: $(CECO_EXTRACT)/parasitics/SS.spef

$(CECO_EXTRACT)/parasitics/SS.spef: $(STAMP_DIR)/compact_eco_extract.sha $(MACRO_VIEW) $(CECO_SRC)/applied
	signoff run $(CECO_CONFIG) --only parasitics --out $(CECO_EXTRACT)
	@test -s $@

compact-eco-handoff-views:
	$(MAKE) handoff-views LAYOUT_DIR=$(CECO_LAYOUT) HANDOFF_DIR=$(CECO_VIEWS) HANDOFF_LOGS=$(CECO_LAYOUT)/logs \
	  EXTRACT_DIR=$(CECO_EXTRACT)
	$(PYTHON) scripts/spare_list.py $(CECO_LAYOUT)/final.def --used $(CECO_NETLIST)/used_spares.txt \
	  > $(CECO_VIEWS)/bev_splat_spares.txt
	@head -n 3 $(CECO_VIEWS)/bev_splat_spares.txt

compact-eco-handoff: compact-eco-layout views
	$(MAKE) compact-eco-extract
	$(MAKE) compact-eco-handoff-views

compact-eco-handoff-update: compact-eco-handoff
	@mkdir -p $(CECO_COMMITTED_VIEWS)
	cp $(addprefix $(CECO_VIEWS)/,$(COMMITTED_VIEWS) bev_splat_spares.txt) $(CECO_COMMITTED_VIEWS)/
	git status --short $(CECO_COMMITTED_VIEWS)

# SIGN-OFF OF RELEASE 1.4
compact-eco-signoff: views
	@status=0; \
	$(MAKE) compact-final || status=1; \
	$(MAKE) compact-eco-layout || status=1; \
	$(MAKE) compact-eco-checks || status=1; \
	{ $(MAKE) compact-eco-extract && $(MAKE) compact-eco-handoff-views; } || status=1; \
	signoff run $(CECO_CONFIG) || status=1; \
	exit $$status

# CI: the patched bench under the ECO's configuration.
compact-eco-ci: views
	$(MAKE) compact-eco-src
	signoff run $(CECO_CONFIG) --only lock,design,bench --out build/signoff/ci_compact_eco

# HOLD AT THE PORTS FROM THE FF VIEW
compact-eco-view-hold-compare:
	$(MAKE) view-hold-compare VIEW_HOLD_LIB=$(CECO_VIEWS)/bev_splat_ff.lib \
	  VIEW_HOLD_SIGNOFF=build/signoff/bev_splat_compact_eco/timing/func/FF \
	  VIEW_HOLD_REPORT=$(CECO_LAYOUT)/logs/view_hold_ff.txt

.PHONY: compact-eco-view-hold-compare
