# Libraries, design and constraints shared by every layout stage

set design sbr
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set build $::env(SBR_BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set views $build/views

# Physical views
# The SRAM LEF is a run-time copy with antenna gate area on its inputs, so that antenna repair protects them.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef

# Timing views, slow corner for setup and both corners for hold
# The SRAM Liberty is a run-time copy with a 0.5 ns limit in place of its 0.04 ns input slew limit, which no driver
# meets. The SRAM has a typical view only, so the same view serves both corners.
define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $views/$sram_master.lib
read_liberty -corner fast $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $views/$sram_master.lib

set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# Tool-specific settings
# The hook file may define procs in ::pnr_hook, called by name at fixed points of each stage, and options for commands in
# the array ::pnr_options.
namespace eval ::pnr_hook {}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

proc hook {point} {
  if {[info commands ::pnr_hook::$point] ne ""} {
    ::pnr_hook::$point
  }
}

proc extra_options {command} {
  if {[info exists ::pnr_options($command)]} {
    return $::pnr_options($command)
  }
  return {}
}

# Design
proc load_netlist {} {
  read_verilog $::env(SBR_NETLIST)
  link_design $::design
}

proc load_stage {stage} {
  read_db $::build/$stage/$::design.odb
}

# Speed grade
# Revisions A, B and A1 run at 110 MHz. The 125 MHz grade is its own layout, with its own functional SDC.
set grade 110
if {[info exists ::env(SBR_GRADE)]} {
  set grade $::env(SBR_GRADE)
}
set func_sdc [dict get {110 constraints/sbr_func.sdc 125 constraints/sbr_125_func.sdc} $grade]
# The grade's own floorplan regions, spare groups and clock-tree side follow grade_plan. The grade's first layout
# (make first-layout-125, SBR_FIRST_LAYOUT=1) times the grade on revision A's plan, and so leaves them out.
set grade_plan $grade
if {[info exists ::env(SBR_FIRST_LAYOUT)] && $::env(SBR_FIRST_LAYOUT)} {
  set grade_plan 110
}

# Constraints
# The flow times the functional mode with scan_en and scan_mode free, so that shift paths also get hold repair. The shift
# mode differs only in its clock period and port budgets. Both ports are held constant in every mode, so their own
# setup paths (into every scan mux and clock gate) are left out of repair here.
proc read_constraints {} {
  read_sdc $::root/$::func_sdc
  unset_case_analysis [get_ports {scan_en scan_mode}]
  # Sign-off's extraction reads the slew at the end of a long wire about a quarter higher than the flow's: a 2.2 mm
  # output wire in the corridor gave 1.34 ns here and 1.66 ns at sign-off. The flow repairs to 1.2 ns, a fifth under
  # the SDC's 1.5 ns limit.
  set_max_transition 1.2 [current_design]
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Mean arrivals of the two clocks and the cfg_clk root delay
# The clock tree stage builds the root delay, and the detailed route stage trims it on extracted wires.
set corners {slow fast}
# Each call measures every register of both clocks, so a caller that changes only cfg_clk may pass the pix_clk means.
proc arrival_gaps {{pixel_means {}}} {
  if {$pixel_means eq ""} {
    set pixel_means [lmap corner $::corners { mean_clock_arrival pix_clk $corner }]
  }
  lmap corner $::corners pixel $pixel_means { expr {$pixel - [mean_clock_arrival cfg_clk $corner]} }
}
proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]
}
# The root delay is chosen by this cost. The 125 MHz grade also holds cfg_clk's mean arrival at or before that of
# pix_clk at both corners, because its tightest paths between the clocks are the commands from cfg_clk to pix_clk.
proc gap_cost {gaps} {
  set cost [worst_gap $gaps]
  if {$::grade_plan == 125 && [tcl::mathfunc::min {*}$gaps] < 0} {
    set cost [expr {$cost + 1.0}]
  }
  return $cost
}
proc remove_delay_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Hold repair margin by stage, in ns
set hold_margin(cts) 0.1
set hold_margin(global_route) 0.05

# Wire values for estimates
# Clock nets route on met3 across and met4 along, so clock estimates take each layer's values by direction (those of
# the platform's layer table) rather than met3's for both. With met3's alone the pix_clk tree read about 0.3 ns later
# at ss than extraction shows, which misplaced the cfg_clk root delay.
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -h_resistance 1.567e-04 -h_capacitance 2.14962e-04 -v_resistance 1.567e-04 -v_capacitance 1.48128e-04
}

# Routing layers and reserve
# Signals stay on met1 to met4 under the met5 grid. Clock nets use met3 and met4, with about a third of met1's sheet
# resistance. The adjustments keep a reserve of each layer's tracks for the detailed router's pin access. With 30% of
# met1 and 35% of met2 held back, global routing left 91 tracks over the reduced capacity, on edges that all had free
# tracks, and the detailed router then finished with no violation in under a minute. The reserve is now 5% on every
# layer. At 10% on met2 and met4, the route after repair left one track over on a few gcells that straddle the side
# edges of the south macros (runs A5 and A7), and the detailed router finished both with no violation.
proc set_route_layers {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.05
  }
}

# Placement padding
# conb_1 and and2_0 next to some cells (o21ai_0, o21ai_1, clkbuf_1) break the rule npc.2, so they keep one site free on
# each side. Padding is a setting of the session, so every stage that legalizes sets it again.
proc pad_cells {} {
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
}

# Checkpoint and reports
proc save_stage {stage} {
  set folder $::build/$stage
  file mkdir $folder
  write_db $folder/$::design.odb
  write_def $folder/$::design.def
  write_verilog $folder/$::design.v
}

proc report_stage {stage {parasitics placement}} {
  set folder $::build/$stage
  file mkdir $folder
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  set report $folder/timing.rpt
  set channel [open $report w]
  puts $channel "stage $stage, parasitics $parasitics"
  close $channel
  tee -file $report -append -quiet {report_design_area}
  foreach corner {slow fast} {
    foreach side {max min} {
      tee -file $report -append -quiet \
        "report_checks -path_delay $side -corner $corner -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3"
    }
  }
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $report -append -quiet {report_tns -digits 3}
  tee -file $report -append -quiet {report_wns -digits 3}
  tee -file $report -append -quiet {report_worst_slack -max -digits 3}
  tee -file $report -append -quiet {report_worst_slack -min -digits 3}
  puts "stage $stage:"
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
