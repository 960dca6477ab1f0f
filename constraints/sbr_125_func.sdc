# Functional mode of sbr, speed grade at 125 MHz (written by scripts/grade_sdc.py)

# Clocks
# cfg_clk is divided by two from the source of pix_clk outside the block, with rising edges aligned at the ports, so the two are
# timed as one family and paths between them are ordinary single-cycle paths (8.0 ns at the tightest edge pair).
create_clock -name pix_clk -period 8.0 [get_ports pix_clk]
create_clock -name cfg_clk -period 16.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# scan_en and scan_mode are held low by the SoC outside test, so the scan muxes and clock-gate test enables are idle.
# No logic reads scan_mode, so its case analysis changes no timing.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_transition 1.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, used at the slow and fast corners alike, so its delays carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival pix_clk]
set config_clock [at_mean_arrival cfg_clk]

# Pixel input
set pixel_inputs [get_ports {pix_in_* pix_rst_n}]
set_input_delay {*}$pixel_clock -max 3.6 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs

# Repaired output
set pixel_outputs [get_ports rep_out_*]
set_output_delay {*}$pixel_clock -max 3.2 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$config_clock -max 9.0 $axi_inputs
set_input_delay {*}$config_clock -min 0.0 $axi_inputs
set_output_delay {*}$config_clock -max 9.0 $axi_outputs
set_output_delay {*}$config_clock -min 0.0 $axi_outputs
set_input_delay {*}$config_clock -max 3.6 [get_ports cfg_rst_n]
set_input_delay {*}$config_clock -min 0.0 [get_ports cfg_rst_n]

# Scan ports, chains 0 to 6 on pix_clk and chain 7 on cfg_clk
set pixel_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_clock -max 3.6 $pixel_scan_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_scan_inputs
set_output_delay {*}$pixel_clock -max 3.2 $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_scan_outputs
set_input_delay {*}$config_clock -max 3.6 [get_ports {scan_in[7]}]
set_input_delay {*}$config_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$config_clock -max 3.2 [get_ports {scan_out[7]}]
set_output_delay {*}$config_clock -min 0.0 [get_ports {scan_out[7]}]
