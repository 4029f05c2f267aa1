# RELEASE 1.1: SATURATION COUNT
# Included after flow/backend.mk. The patch in eco/ is applied to a copy of the sources, the
# copy is synthesized with the release settings, and the new logic is brought into the
# routed database of release 1.0 as a functional ECO. Nothing here changes what builds
# release 1.0.
ECO_PATCH_FILE  := eco/saturation.patch
ECO_SRC         := build/eco/src
ECO_SYNTH_DIR   := build/eco/synth
ECO_NETLIST_DIR := build/eco/netlist
ECO_DIR         := build/eco/layout
ECO_CONFIG      := signoff/bev_splat_saturation.toml
# Release 1.0's files, named here and not by the variables that sub-makes of the checks and
# views override.
RELEASE_DIR     := build/layout
RELEASE_CHAINS  := $(RELEASE_DIR)/reports/scan_chains.txt
ECO_RTL          = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_VIEWS_DIR   ?= build/eco/views
ECO_EXTRACT_DIR ?= build/signoff/extract_saturation
ECO_COMMITTED_VIEWS = views/1.1

.PHONY: eco-frozen-update eco-src eco-synth eco-netlist eco-prove eco-sim eco-xcheck eco-place eco-route eco-layout \
  eco-checks eco-extract eco-handoff-views eco-handoff eco-handoff-update eco-signoff eco-ci

# PATCHED SOURCES
# The copy is made anew whenever the patch or a source changes, and the patch must apply
# exactly: an offset, fuzz or reject fails the target.
ECO_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/*.sv model/*.py tests/*.py tests/cases/*.hex))
$(eval $(call stage_inputs,eco_src,$(ECO_PATCH_FILE) $(ECO_SOURCES)))

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMP_DIR)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases tests/models tests/xcheck tests/test_model.py $(ECO_SRC)/tests/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH_FILE) \
	  > $(ECO_SRC)/patch.log 2>&1 || { cat $(ECO_SRC)/patch.log; echo "eco: the patch does not apply"; exit 1; }
	@if grep -qi "offset\|fuzz\|reject\|failed" $(ECO_SRC)/patch.log; then \
	  cat $(ECO_SRC)/patch.log; echo "eco: the patch does not apply cleanly"; exit 1; fi
	@touch $@

# SYNTHESIS OF THE PATCHED RTL
$(ECO_RTL): $(ECO_SRC)/applied
	@test -s $@

$(eval $(call stage_inputs,eco_synth,$(ECO_RTL) $(FLOW_SDC) $(FUNC_SDC) tools/synth.tcl tools/tools.mk))

eco-synth: $(ECO_SYNTH_DIR)/bev_splat.v

$(ECO_SYNTH_DIR)/bev_splat.v: $(STAMP_DIR)/eco_synth.sha $(ECO_SRC)/applied
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH) $(ECO_SYNTH_DIR) $(FLOW_SDC) $(TOP) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(ECO_SYNTH_DIR)/bev_splat_func.sdc
	cp $(FLOW_SDC) $(ECO_SYNTH_DIR)/bev_splat.sdc
	@test -s $@

# NETLIST PATCH
# Found from the routed netlist of release 1.0 and the new synthesis, and proved equal to
# the patched RTL before any cell is placed.
ECO_LIBERTY = "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*" "$(MACRO_LIB)"
$(eval $(call stage_inputs,eco_netlist,$(STAMP_DIR)/eco_synth.sha $(RELEASE_DIR)/final.v scripts/functional_eco.py))

eco-netlist: $(ECO_NETLIST_DIR)/patch.tcl

$(ECO_NETLIST_DIR)/patch.tcl: $(STAMP_DIR)/eco_netlist.sha $(ECO_SYNTH_DIR)/bev_splat.v $(RELEASE_DIR)/final.v
	@mkdir -p $(ECO_NETLIST_DIR)
	$(PYTHON) scripts/functional_eco.py --routed $(RELEASE_DIR)/final.v --synth $(ECO_SYNTH_DIR)/bev_splat.v \
	  --liberty $(ECO_LIBERTY) --patch $@.new --netlist $(ECO_NETLIST_DIR)/patched.v \
	  --report $(ECO_NETLIST_DIR)/report.txt --removed $(ECO_NETLIST_DIR)/removed.toml
	@mv $@.new $@

# The start cells that the ECO removes are listed for the sign-off's frozen check. The list is
# committed, and the check fails on a stale one.
ECO_REMOVED = signoff/bev_splat_saturation.removed.toml

eco-frozen-update: $(ECO_NETLIST_DIR)/patch.tcl
	cp $(ECO_NETLIST_DIR)/removed.toml $(ECO_REMOVED)
	git status --short $(ECO_REMOVED)

eco-prove: $(ECO_NETLIST_DIR)/patch.tcl
	$(EQUIV) --netlist $(ECO_NETLIST_DIR)/patched.v --stages $(ECO_SYNTH_DIR)/stages \
	  --work build/eco/equiv_patch $(ECO_RTL)

# SIMULATION OF THE PATCHED RTL
ECO_SIM_FILES = $(sort $(wildcard $(ECO_SRC)/tb/*.sv)) $(ECO_RTL) models/fakeregfile_128x64.sv models/fakeregfile.sv tests/models/icg_model.sv
ECO_SIM_TESTS = $(SIM_TESTS) saturation

eco-sim: $(ECO_SRC)/applied
	@mkdir -p build/eco/sim
	@failed=""; \
	for test in $(ECO_SIM_TESTS); do \
	  if $(SIM) $(ECO_SIM_FILES) --top $(TOP)_tb --seed $(SIM_SEED) +test=$$test > build/eco/sim/$$test.log 2>&1; then \
	    echo "eco sim $$test: passed"; \
	  else \
	    echo "eco sim $$test: FAILED, see build/eco/sim/$$test.log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	grep -h "FIGURE" build/eco/sim/workload.log 2>/dev/null || true; \
	test -z "$$failed" || { echo "eco sim failed:$$failed"; exit 1; }

eco-xcheck: $(ECO_SRC)/applied
	@mkdir -p build/eco/xcheck
	$(SIM) $(ECO_SRC)/tests/xcheck/bev_splat_xcheck_tb.sv $(ECO_RTL) models/fakeregfile_128x64.sv models/fakeregfile.sv tests/models/icg_model.sv \
	  --top $(TOP)_xcheck_tb > build/eco/xcheck/xcheck.log 2>&1 || { tail -n 20 build/eco/xcheck/xcheck.log; exit 1; }
	@grep -h "XCHECK" build/eco/xcheck/xcheck.log
	@grep -q "XCHECK PASS" build/eco/xcheck/xcheck.log

# LAYOUT STAGES
# Both read release 1.0's database and write only under $(ECO_DIR).
eco_layout_environment = $(subst LAYOUT_DIR=$(abspath $(LAYOUT_DIR)),LAYOUT_DIR=$(abspath $(ECO_DIR)),$(backend_environment)) \
  ECO_START=../../layout/final ECO_PATCH=$(abspath $(ECO_NETLIST_DIR)/patch.tcl) \
  ECO_START_CHAINS=$(abspath $(RELEASE_CHAINS))

define eco_stage
$(ECO_DIR)/stamps/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D) $(ECO_DIR)/logs $(ECO_DIR)/reports
	@{ sha256sum $(2); echo '$$(eco_layout_environment)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_DIR)/$(3).odb: $(ECO_DIR)/stamps/$(1).sha256
	$$(if $$(PNR),,$$(error PNR is not set: include tools/tools.mk))
	@echo "ECO stage $(1), log in $(ECO_DIR)/logs/$(1).log"
	@$$(eco_layout_environment) $(TIME) -f '$(1): %e s, %M KB' -o $(ECO_DIR)/logs/$(1).time \
	  $$(PNR) -log $(ECO_DIR)/logs/$(1).log flow/functional_eco_$(1).tcl > /dev/null \
	  || { tail -n 20 $(ECO_DIR)/logs/$(1).log; exit 1; }
	@grep -h "^ECO\|^tns\|^wns\|^worst slack" $(ECO_DIR)/logs/$(1).log || true
	@cat $(ECO_DIR)/logs/$(1).time
	@test -s $$@
endef

$(eval $(call eco_stage,place,$(RELEASE_DIR)/final.odb $(RELEASE_CHAINS) $(ECO_NETLIST_DIR)/patch.tcl flow/corners.tcl flow/functional_eco_place.tcl $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC),eco_groute))
$(eval $(call eco_stage,route,$(ECO_DIR)/eco_groute.odb $(ECO_NETLIST_DIR)/patch.tcl flow/corners.tcl flow/functional_eco_route.tcl $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC),final))

$(ECO_DIR)/eco_groute.def $(ECO_DIR)/reports/eco_overflow.txt: $(ECO_DIR)/eco_groute.odb
	@test -s $@
$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb
	@test -s $@

$(eval $(call content_stamp,gds_eco_final,$(ECO_DIR)/final.def flow/gds.py $(cell_lefs) $(cell_gds)))

$(ECO_DIR)/final.gds: $(LAYOUT_DIR)/stamps/gds_eco_final.sha256
	$(PYTHON) flow/gds.py --def $(ECO_DIR)/final.def --top $(TOP_CELL) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(cell_lefs)) $(addprefix --gds ,$(cell_gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@.new > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { cat $(ECO_DIR)/logs/gds.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $(ECO_DIR)/logs/gds.log

eco-place: $(ECO_DIR)/eco_groute.odb
eco-route: $(ECO_DIR)/final.odb
eco-layout: $(ECO_DIR)/final.gds

# PICTURE OF THE ECO
$(ECO_DIR)/final.png: $(ECO_DIR)/final.def $(RELEASE_DIR)/final.def flow/eco_picture.py flow/pictures.py
	$(PYTHON) flow/eco_picture.py --def $(ECO_DIR)/final.def --start-def $(RELEASE_DIR)/final.def \
	  $(addprefix --lef ,$(cell_lefs)) --out $@

$(ECO_DIR)/eco_groute_congestion.png: $(ECO_DIR)/eco_groute.def $(ECO_DIR)/eco_groute.odb flow/pictures.py
	$(PYTHON) flow/pictures.py congestion --def $(ECO_DIR)/eco_groute.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(MACRO_LEF) \
	  --guide $(ECO_DIR)/eco_groute.guide --log $(ECO_DIR)/logs/place.log --out $@

# PROJECT CHECKS ON THE ECO LAYOUT
# The same checks as on release 1.0, on the ECO's files.
ECO_CHAINS = $(ECO_DIR)/reports/scan_chains.txt

$(ECO_CHAINS) $(ECO_DIR)/eco_groute.guide: $(ECO_DIR)/eco_groute.odb
	@test -s $@

eco-floorplan-check: $(ECO_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_DIR)/final.def --start-def $(RELEASE_DIR)/5_power.def \
	  --pin-order $(PIN_ORDER) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(MACRO_LEF) --flow flow

eco-check-overflow-pins: $(ECO_DIR)/eco_groute.def $(ECO_DIR)/reports/eco_overflow.txt
	$(PYTHON) scripts/check_overflow_pins.py --overflow $(ECO_DIR)/reports/eco_overflow.txt \
	  --def $(ECO_DIR)/eco_groute.def --pin-order $(PIN_ORDER)

eco-check-slvt: $(ECO_DIR)/final.def
	$(PYTHON) scripts/check_slvt.py $(ECO_DIR)/final.def

eco-scan-shift: $(ECO_DIR)/final.v $(ECO_CHAINS)
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_CHAINS=$(ECO_CHAINS) SCAN_DIR=build/eco/scan

eco-report-hold-buffers: $(ECO_DIR)/final.odb
	@DESIGN=$(abspath $<) REPORT=$(abspath $(ECO_DIR)/reports/hold_buffers.txt) \
	  $(PNR) -log $(ECO_DIR)/logs/hold_buffers.log scripts/count_hold_buffers.tcl > /dev/null \
	  || { tail -n 20 $(ECO_DIR)/logs/hold_buffers.log; exit 1; }
	@cat $(ECO_DIR)/reports/hold_buffers.txt

# The routed netlist of the ECO against the patched RTL, as CI proves the placed one.
eco-equiv: $(ECO_DIR)/final.v $(ECO_SYNTH_DIR)/bev_splat.v
	$(EQUIV) --netlist $(ECO_DIR)/final.v --stages $(ECO_SYNTH_DIR)/stages --work build/eco/equiv $(ECO_RTL)

ECO_OWN_CHECKS = eco-floorplan-check eco-check-overflow-pins eco-check-slvt eco-scan-shift eco-xcheck eco-equiv

eco-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) $$check || { echo "own check $$check: FAILED"; status=1; }; done; \
	exit $$status

# EXTRACTION AND VIEWS OF RELEASE 1.1
# As for release 1.0: the extraction runs alone first, and each corner's view is written in
# a session of its own, into a folder that release 1.0's configuration does not read.
$(eval $(call stage_inputs,eco_extract,$(ECO_DIR)/final.def $(ECO_CONFIG)))

eco-extract: $(ECO_EXTRACT_DIR)/parasitics/SS.spef

$(ECO_EXTRACT_DIR)/parasitics/SS.spef: $(STAMP_DIR)/eco_extract.sha $(MACRO_VIEW) $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only parasitics --out $(ECO_EXTRACT_DIR)
	@test -s $@

eco-handoff-views:
	$(MAKE) handoff-views LAYOUT_DIR=$(ECO_DIR) HANDOFF_DIR=$(ECO_VIEWS_DIR) HANDOFF_LOGS=$(ECO_DIR)/logs \
	  EXTRACT_DIR=$(ECO_EXTRACT_DIR)

eco-handoff: eco-layout views
	$(MAKE) eco-extract
	$(MAKE) eco-handoff-views

eco-handoff-update: eco-handoff
	@mkdir -p $(ECO_COMMITTED_VIEWS)
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(ECO_COMMITTED_VIEWS)/
	git status --short $(ECO_COMMITTED_VIEWS)

# SIGN-OFF OF RELEASE 1.1
eco-signoff: views
	@status=0; \
	$(MAKE) eco-layout $(ECO_DIR)/final.png || status=1; \
	$(MAKE) eco-checks || status=1; \
	{ $(MAKE) eco-extract && $(MAKE) eco-handoff-views; } || status=1; \
	signoff run $(ECO_CONFIG) || status=1; \
	exit $$status

# CI: the patched bench under the ECO's configuration.
eco-ci: views
	$(MAKE) eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/ci_saturation
