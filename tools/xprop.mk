# Four-state simulation of the RTL in Poppy: no control output is unknown after reset
XPROP_DIR := $(BUILD)/xprop
XPROP_DEFINES ?=
XPROP_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: xprop
xprop:
	@mkdir -p $(XPROP_DIR)
	set -o pipefail; $(SIM) sim --top sbr_xprop_tb --seed 1 -DFUNCTIONAL -DUNIT_DELAY= $(XPROP_DEFINES) \
	  $(RTL) tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $(XPROP_CELLS)/primitives.v $(XPROP_CELLS)/sky130_fd_sc_hd.v tests/xprop/sbr_xprop_tb.sv \
	  2>&1 | grep -v ': warning: ' | tee $(XPROP_DIR)/xprop.log
	@grep -qx '1 passed, 0 failed' $(XPROP_DIR)/xprop.log
