# SCAN SHIFT
# Included after flow/backend.mk. Every chain of the final netlist is shifted
# in the simulator with scan_en held at 1 and one clock on clk and axi_clk.
SCAN_DIR     ?= build/scan
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_CHAINS  ?= $(LAYOUT_DIR)/reports/scan_chains.txt
SCAN_MACRO_MODEL ?= models/fakeregfile_128x64.sv models/fakeregfile.sv
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

# The scan stitching writes the chain report beside its database.
$(SCAN_CHAINS): $(LAYOUT_DIR)/7_scan_stitch.odb
	@test -s $@

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(if $(SIM),,$(error SIM is not set: include tools/tools.mk))
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --liberty-dir $(PLATFORM_DIR)/lib/NLDM --cell-models $(PLATFORM_DIR)/verilog/stdcell \
	  $(addprefix --macro-model ,$(SCAN_MACRO_MODEL)) --work $(SCAN_DIR) --simulator '$(SIM)'

.PHONY: scan-shift
