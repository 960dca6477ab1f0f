# Scan shift simulation of the final netlist with the kit's cell models, in Poppy
SCAN_NETLIST ?= $(BUILD)/final/sbr.v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
SCAN_SRAM_MODEL ?= tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
SCAN_SIM_DIR ?= $(BUILD)/scan_sim
SCAN_SIM_THREADS ?= 4
SCAN_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Flops get one time unit of clock-to-Q and every other cell none, so that
# the zero-delay clock tree cannot race the chain.
SCAN_SIM_FILES = $(SCAN_CELL_MODELS)/primitives.v $(SCAN_CELL_MODELS)/sky130_fd_sc_hd.v \
  $(SCAN_SRAM_MODEL) $(SCAN_NETLIST) tests/scan/sbr_scan_tb.sv

.PHONY: scan-sim
scan-sim:
	@for file in $(SCAN_SIM_FILES) $(SCAN_CHAINS); do \
	  test -f $$file || { echo "scan-sim: missing $$file"; exit 1; }; \
	done
	@plain=$$(grep -c '^ *sky130_fd_sc_hd__e\?df' $(SCAN_NETLIST)); \
	scan=$$(grep -c '^ *sky130_fd_sc_hd__se\?df' $(SCAN_NETLIST)); \
	listed=$$(grep -vc '^#' $(SCAN_CHAINS)); \
	echo "scan-sim: $$scan scan flops and $$plain other flops in the netlist, $$listed in the chain list"; \
	test $$plain -eq 0 && test $$scan -eq $$listed
	@mkdir -p $(SCAN_SIM_DIR)
	set -o pipefail; time $(SIM) sim --top sbr_scan_tb --seed 1 --threads $(SCAN_SIM_THREADS) \
	  -nospecify -DFUNCTIONAL '-DUNIT_DELAY=#1' $(SCAN_SIM_FILES) +chains=$(SCAN_CHAINS) \
	  2>&1 | tee $(SCAN_SIM_DIR)/scan_sim.log
	@grep -qx 'chains: 8 passed, 0 failed' $(SCAN_SIM_DIR)/scan_sim.log
