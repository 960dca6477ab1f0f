# Revision A1, last stage: database, netlist and parasitics from the spliced DEF, checks, and the new paths' timing

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/setup.tcl
set build $::env(SBR_BUILD)
read_def $build/route/$design.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_wire_values

set folder $build/final
file mkdir $folder

# Checks on the finished layout
check_placement -verbose
check_antennas -report_file $folder/antenna.rpt
drt::check_drc -output_file $folder/drc.rpt
foreach net_name {VPWR VGND} {
  check_power_grid -net $net_name
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "final: net [$net getName] is not routed"
    incr unrouted
  }
}
puts "final: $unrouted unrouted nets"
if {$unrouted} {
  error "final: $unrouted unrouted nets"
}

save_stage final
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $folder/sbr.v

# Parasitics, extracted as in revision A
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/sbr.spef
read_spef $folder/sbr.spef

# New paths on extracted wires, against their estimates before routing
set report $folder/new_paths.rpt
file delete $report
set stream [open $folder/new_paths.txt w]
puts $stream "# New paths of revision A1 on extracted parasitics, written by eco/reva1/final.tcl: endpoint, setup slack at ss, hold slack at ff (ns), and their estimates before routing"
set channel [open $build/connect/new_paths.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line endpoint setup_estimate hold_estimate
  set setup [get_property [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -corner fast] 0] slack]
  puts $stream [format "%s %.3f %.3f %s %s" $endpoint $setup $hold $setup_estimate $hold_estimate]
  puts [format "final: %-50s setup %.3f ss (%s estimated), hold %.3f ff (%s estimated)" $endpoint $setup $setup_estimate $hold $hold_estimate]
  foreach {corner side} {slow max fast min} {
    tee -file $report -append -quiet \
      "report_checks -to [get_pins $endpoint] -path_delay $side -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 3"
  }
}
close $channel
close $stream
report_stage final none

# Slew and capacitance limits on extracted wires
# The flow repairs slew to 1.2 ns, a fifth under the SDC's limit. A metal fix repairs nothing, so its gate is the SDC's
# own 1.5 ns, as sign-off's is.
set_max_transition 1.5 [current_design]
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "final: [lindex $limits 0] slew and [lindex $limits 1] capacitance violations"
if {[lindex $limits 0] || [lindex $limits 1]} {
  error "final: slew or capacitance limits are broken, see $folder/timing.rpt"
}
