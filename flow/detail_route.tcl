# Detailed routing

source [file dirname [info script]]/setup.tcl
load_stage global_route
set ::clock_tree_built 1
read_constraints
set_wire_values
hook after_load

pad_cells
set folder $build/detail_route
file mkdir $folder
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
  {*}[extra_options detailed_route]

# Antennas left after routing get diodes and one more routing pass
check_antennas -report_file $folder/antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
    {*}[extra_options detailed_route]
  check_antennas -report_file $folder/antenna.rpt
}

hook after_route
hook before_save
save_stage detail_route
