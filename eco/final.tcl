# Revision B, last stage: fill, final database, DEF and netlist, and parasitics

source [file dirname [info script]]/setup.tcl
load_stage route
read_revision_b_constraints
set_wire_values

set folder $build/final
file mkdir $folder

# Filler cells close the rows' wells and rails
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Metal fill to the kit's density rules, as in revision A
density_fill -rules $platform/fill.json

# Checks on the finished layout
check_antennas -report_file $folder/antenna.rpt
drt::check_drc -output_file $folder/drc.rpt
foreach net_name {VPWR VGND} {
  check_power_grid -net $net_name
}

# The database and DEF go out before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $folder/sbr.v

# Parasitics, extracted as in revision A
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/sbr.spef
