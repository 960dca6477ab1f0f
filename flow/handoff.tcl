# Hand-off views of one revision of sbr, one session a corner and one for the abstract (HANDOFF_STEP)

set design sbr
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set revision_build $::env(HANDOFF_BUILD)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set step $::env(HANDOFF_STEP)
set corners {ss_100C_1v60 ff_n40C_1v95}
set spef_names {ss_100C_1v60 max ff_n40C_1v95 min}
set slack_groups {pix_in_* pix_rst_n rep_out_* {s_axi_* inputs} {s_axi_* outputs} cfg_rst_n}

proc slack_file {corner} {
  return $::work/slack_$corner.txt
}

if {$step in $corners} {
  # Libraries of this corner alone
  # With both corners loaded, the fast model would get the slow clock-to-output and hide hold misses at the top level.
  # The SRAM has a typical view only, so the same view serves both corners, as in the layout flow.
  read_liberty $cell_dir/lib/sky130_fd_sc_hd__$step.lib
  read_liberty $revision_build/views/$sram_master.lib
  read_db $revision_build/final/$design.odb

  # The model is written from the revision's functional SDC without its set_driving_cell lines. A driving cell on the
  # clock ports would be counted into every arc of the model, and the top level puts its own driver there again.
  set ::clock_tree_built 1
  read_sdc $work/sbr_func_model.sdc
  set_propagated_clock [all_clocks]

  # Parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $out/${design}_[dict get $spef_names $step].spef
  write_spef $spef
  read_spef $spef

  # Timing model
  write_timing_model -library_name ${design}_$step -cell_name $design $out/${design}_$step.lib

  # Interface slack with the whole SDC, once the driving cells are back
  # The port budgets take their reference registers when the SDC is read. The driving cells shift every register's
  # clock arrival alike, so adding them here gives the same slack as reading the whole SDC at once.
  read_sdc $work/sbr_func_drive.sdc
  set ports [dict create \
    pix_in_*          [list -from [get_ports pix_in_*]] \
    pix_rst_n         [list -from [get_ports pix_rst_n]] \
    rep_out_*         [list -to [get_ports rep_out_*]] \
    {s_axi_* inputs}  [list -from [get_ports -filter "direction == input" s_axi_*]] \
    {s_axi_* outputs} [list -to [get_ports -filter "direction == output" s_axi_*]] \
    cfg_rst_n         [list -from [get_ports cfg_rst_n]]]
  set channel [open [slack_file $step] w]
  foreach group $slack_groups {
    set row [list $group]
    foreach side {max min} {
      set paths [find_timing_paths {*}[dict get $ports $group] -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        error "handoff: no constrained $side path for $group at $step"
      }
      lappend row [format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
    }
    puts $channel [join $row \t]
  }
  close $channel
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

# Interface slack table from both corners' sessions
set slack [dict create]
foreach corner $corners {
  set channel [open [slack_file $corner]]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] group setup hold
    dict set slack $group $corner [list $setup $hold]
  }
  close $channel
}

set lines [list [format "%-16s %9s %9s %9s %9s" "port group" "ss setup" "ss hold" "ff setup" "ff hold"]]
foreach group $slack_groups {
  set row [format "%-16s" $group]
  foreach corner $corners {
    if {![dict exists $slack $group $corner]} {
      error "handoff: no slack for $group at $corner"
    }
    foreach value [dict get $slack $group $corner] {
      append row [format " %9s" $value]
    }
  }
  lappend lines $row
}

set channel [open $out/interface_slack.txt w]
puts $channel "Interface slack of sbr, revision $::env(HANDOFF_REVISION), in ns: worst path of each port group"
puts $channel ""
puts $channel "Layout: $::env(HANDOFF_LAYOUT_NAME)"
puts $channel "Constraints: $::env(HANDOFF_SDC_NAME) (functional mode), handed over as sbr_func.sdc"
puts $channel "Parasitics: sbr_max.spef at ss_100C_1v60, sbr_min.spef at ff_n40C_1v95"
puts $channel "The resets' setup and hold are the recovery and removal checks at their synchronizers."
puts $channel "Made by make handoff with flow/handoff.tcl, one session a corner"
puts $channel ""
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
