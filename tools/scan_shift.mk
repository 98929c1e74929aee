# SCAN SHIFT SIMULATION
# The netlist and each chain's length and polarity come from SCAN_DB; the simulator runs the testbench on
# the platform's cell models, copied for every threshold flavour, with the project's SRAM models.
SCAN_DB    ?= $(FLOW_DIR)/place_detail.odb
SCAN_OUT   ?= $(BUILD_DIR)/scan_shift
SCAN_CELLS := $(BUILD_DIR)/scan_shift/cells
SCAN_SEED  ?= 1
SCAN_SIM    = poppy sim -f $(SCAN_OUT)/files.f -I $(SCAN_OUT) --top lnk_port_scan_tb --seed $(SCAN_SEED) \
                -nospecify --timescale 1ns/1ps --threads 4

.PHONY: scan_shift scan_shift_cases scan_shift_case

$(SCAN_CELLS)/files.f: scripts/scan_shift/cell_models.sh
	scripts/scan_shift/cell_models.sh $(PLATFORM_DIR)/verilog/stdcell $(SCAN_CELLS)

scan_shift: $(SCAN_DB) $(SCAN_CELLS)/files.f
	@mkdir -p $(SCAN_OUT)
	INPUT=$(SCAN_DB) OUTPUT_DIR=$(SCAN_OUT) $(PNR_TOOL) -threads 4 -no_init -no_splash -exit \
	  scripts/scan_shift/write_netlist.tcl > $(SCAN_OUT)/netlist.log 2>&1 || { tail -5 $(SCAN_OUT)/netlist.log; exit 1; }
	{ cat $(SCAN_CELLS)/files.f; ls models/fakeram*.v; echo $(SCAN_OUT)/lnk_port.v; \
	  echo scripts/scan_shift/lnk_port_scan_tb.sv; } > $(SCAN_OUT)/files.f
	$(SCAN_SIM) > $(SCAN_OUT)/sim.log 2>&1 || { tail -20 $(SCAN_OUT)/sim.log; exit 1; }
	@tail -14 $(SCAN_OUT)/sim.log

# Each case edits a copy of SCAN_DB; scan_shift_case then simulates the copy that run_cases.sh names.
scan_shift_cases: $(SCAN_DB) $(SCAN_CELLS)/files.f
	CHECK_RUN="$(PNR_TOOL) -threads 4 -no_init -no_splash -exit" INPUT=$(SCAN_DB) CASE_OUT=$(SCAN_OUT)/cases \
	  scripts/run_cases.sh tests/cases/scan_shift $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan_shift_case

scan_shift_case:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan_shift SCAN_DB=$$INPUT SCAN_OUT=$$CASE_DIR/simulation
