# Global routing, repair on routed wires and antenna repair

source [file dirname [info script]]/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints
set_wire_values
hook after_load

# Layers
# Signals stay on met1 to met4 under the met5 grid. Clock nets use met3 and met4, with about a third of met1's sheet
# resistance. The adjustments keep a reserve of each layer's tracks for the detailed router's pin access. With 30% of
# met1 and 35% of met2 held back, global routing left 91 tracks over the reduced capacity, on edges that all had free
# tracks, and the detailed router then finished with no violation in under a minute. The reserve is now 5% on every
# layer. At 10% on met2 and met4, the route after repair left one track over on a few gcells that straddle the side
# edges of the south macros (runs A5 and A7), and the detailed router finished both with no violation.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.05
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

pad_cells
set folder $build/global_route
file mkdir $folder
global_route -congestion_iterations 100 -congestion_report_file $folder/congestion.rpt -verbose \
  {*}[extra_options global_route]

# Repair with routed parasitics
estimate_parasitics -global_routing
report_stage global_route_before_repair none
global_route -start_incremental
repair_design {*}[extra_options repair_design]
repair_timing -setup -setup_margin 0.05 {*}[extra_options repair_timing]
repair_timing -hold -hold_margin $hold_margin(global_route) {*}[extra_options repair_timing] {*}[extra_options repair_timing_hold]
detailed_placement
global_route -end_incremental

# Route again after repair
# The incremental route reroutes only the nets that repair changed, in a few passes, and left a track or two over
# capacity beside the output registers' regions where the full route had none. A second full route lets every net
# give way again.
global_route -congestion_iterations 100 -congestion_report_file $folder/congestion_repaired.rpt -verbose \
  {*}[extra_options global_route]

# Antennas
# The SRAM inputs carry antenna gate area in the run-time LEF, so they are protected here too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file $folder/antenna.rpt
check_placement -verbose

hook before_save
save_stage global_route
report_stage global_route global_routing
