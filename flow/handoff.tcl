# Hand-off views of one revision of sbr from its routed database: one session a corner for the parasitics and timing
# model, and one for the abstract and netlist (HANDOFF_STEP)

set design sbr
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set revision_build $::env(HANDOFF_BUILD)
set out $::env(HANDOFF_OUT)
set step $::env(HANDOFF_STEP)
set spef_names {ss_100C_1v60 max ff_n40C_1v95 min}

if {[dict exists $spef_names $step]} {
  # Libraries of this corner alone
  # With both corners loaded, the fast model would get the slow clock-to-output and hide hold misses at the top level.
  # The SRAM has a typical view only, so the same view serves both corners, as in the layout flow.
  read_liberty $cell_dir/lib/sky130_fd_sc_hd__$step.lib
  read_liberty $revision_build/views/$sram_master.lib
  read_db $revision_build/final/$design.odb

  # The model is written from the revision's functional SDC without its set_driving_cell lines. A driving cell on the
  # clock ports would be counted into every arc of the model, and the top level puts its own driver there again.
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_WORK)/sbr_func_model.sdc
  set_propagated_clock [all_clocks]

  # Parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $out/${design}_[dict get $spef_names $step].spef
  write_spef $spef
  read_spef $spef

  # Timing model
  write_timing_model -library_name ${design}_$step -cell_name $design $out/${design}_$step.lib
  exit
}

if {$step ne "abstract"} {
  error "handoff: unknown step $step"
}

read_db $revision_build/final/$design.odb

# Abstract and netlist
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $out/$design.v
