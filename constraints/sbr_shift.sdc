# Scan shift mode of sbr

# Clocks
# The tester drives the 25 MHz shift clock on both clock ports, with the same edges.
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# The tester holds scan_en and scan_mode high for the whole shift. scan_en alone makes every register take its scan
# input, because no logic reads scan_mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Port budgets at the tester, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival pix_clk]
set config_clock [at_mean_arrival cfg_clk]

# Pixel side, with chains 0 to 6
set pixel_inputs [get_ports {pix_in_* pix_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_outputs [get_ports {rep_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_clock -max 12.0 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 12.0 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs

# Configuration side: AXI4-Lite, its reset and chain 7
set config_inputs [concat [get_ports -filter "direction == input" s_axi_*] [get_ports {cfg_rst_n scan_in[7]}]]
set config_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports {scan_out[7]}]]
set_input_delay {*}$config_clock -max 12.0 $config_inputs
set_input_delay {*}$config_clock -min 0.0 $config_inputs
set_output_delay {*}$config_clock -max 12.0 $config_outputs
set_output_delay {*}$config_clock -min 0.0 $config_outputs
