# Picture of a stage's layout, drawn by OpenROAD from the DEF

set flow_dir [file dirname [file normalize [info script]]]
set build $::env(SBR_BUILD)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "final"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $build/$stage/sbr.def

# Supply nets and physical cells hidden, so that cells and signal wires show
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$build/$stage/sbr.png"}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
