# Revision B, third stage: detailed routing of the nets that the earlier stages left without wires

source [file dirname [info script]]/setup.tcl
load_stage repair
read_revision_b_constraints
set_wire_values

set folder $build/route
file mkdir $folder

# The router keeps every sound wire and routes the nets that have guides and no wire, but it also moves neighbouring
# wires to make room, clock wires among them. The clock nets are made special for this stage, so that their wires
# are fixed shapes to the router, and are made regular nets again before the database is saved.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setSpecial
    lappend clock_nets $net
  }
}
puts "route: [llength $clock_nets] clock nets held"

set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# Antennas left after routing get diodes and one more routing pass
check_antennas -report_file $folder/antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  check_antennas -report_file $folder/antenna.rpt
}

foreach net $clock_nets {
  $net clearSpecial
}
drt::check_drc -output_file $folder/drc_check.rpt
save_stage route
