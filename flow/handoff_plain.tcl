# Interface slack from the handed-off views alone: netlist, parasitics, Liberty and the resolved SDC of one corner

set design sbr
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(HANDOFF_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_verilog $out/$design.v
link_design $design
read_sdc $out/${design}_func_$corner.sdc
read_spef $out/${design}_[dict get {ss_100C_1v60 max ff_n40C_1v95 min} $corner].spef

source [file dirname [info script]]/handoff_groups.tcl
write_group_slack $::env(HANDOFF_WORK)/plain_slack_$corner.txt
