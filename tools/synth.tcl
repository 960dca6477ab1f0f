# Synthesis of sbr with gatesyn, flat, at the slow corner
# Arguments: output folder, thread count, RTL files in order
set out [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Libraries: the cells' slow corner first, since it sets the units; the SRAM has a typical view only
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

set_dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbbn* sky130_fd_sc_hd__dfbbp* sky130_fd_sc_hd__edfxtp* sky130_fd_sc_hd__edfxbp*
}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}
set_thread_count $threads

# Register names follow the RTL one to one, so the netlist checks and equivalence pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {pix_rst_n cfg_rst_n}

# Lane count, speed grade and module borders, when make asks for them through the environment
set defines {}
if {[info exists ::env(SBR_LANES)]} {
  lappend defines -define SBR_LANES=$::env(SBR_LANES)
}
if {[info exists ::env(SBR_GRADE)]} {
  lappend defines -define SBR_GRADE=$::env(SBR_GRADE)
}
if {[info exists ::env(SBR_KEEP_MODULES)]} {
  set_keep_hierarchy -all
}

read_rtl -top sbr {*}$defines {*}$sources
link_design sbr

# The SDC sources the sign-off helper for port budgets. The 125 MHz grade names its own functional SDC.
set sdc constraints/sbr_func.sdc
if {[info exists ::env(SBR_SDC)]} {
  set sdc $::env(SBR_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# Setup margin for the layout's wires and skew, asked for by the 125 MHz grade, on top of the SDC's uncertainty
if {[info exists ::env(SBR_SYNTH_MARGIN)]} {
  set_clock_uncertainty -setup [expr {0.3 + $::env(SBR_SYNTH_MARGIN)}] [all_clocks]
}

set effort {}
if {[info exists ::env(SBR_SYNTH_EFFORT)]} {
  set effort [list -effort $::env(SBR_SYNTH_EFFORT)]
}
synthesize -stages $out/stages {*}$effort
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
write_netlist $out/sbr.v
