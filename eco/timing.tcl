# Revision B timing on the final layout, one mode a session, at the slow and the fast corner

source [file dirname [info script]]/setup.tcl
load_stage final
set mode $::env(ECO_MODE)
set sdc [dict get {func eco/constraints/sbr_func.sdc shift constraints/sbr_shift.sdc} $mode]

set ::clock_tree_built 1
read_sdc $root/$sdc
set_propagated_clock [all_clocks]
read_spef $build/final/sbr.spef

set report $build/final/timing_$mode.rpt
set channel [open $report w]
puts $channel "revision B, mode $mode, constraints $sdc, parasitics final/sbr.spef"
close $channel

# Worst paths and limits
foreach corner {slow fast} {
  foreach side {max min} {
    tee -file $report -append -quiet \
      "report_checks -path_delay $side -corner $corner -group_path_count 3 -format full_clock_expanded -digits 3"
  }
}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Summary by corner, with the pixel input and repaired output ports apart
proc worst {side corner args} {
  set paths [find_timing_paths -path_delay $side -corner $corner {*}$args]
  if {![llength $paths]} {
    error "no $side path at $corner for $args"
  }
  format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
set summary {}
foreach corner {slow fast} {
  lappend summary [format "timing: %-5s %-4s setup %7s hold %7s | pix_in setup %7s hold %7s | rep_out setup %7s hold %7s" \
    $mode $corner [worst max $corner] [worst min $corner] \
    [worst max $corner -from [get_ports pix_in_*]] [worst min $corner -from [get_ports pix_in_*]] \
    [worst max $corner -to [get_ports rep_out_*]] [worst min $corner -to [get_ports rep_out_*]]]
}
set channel [open $report a]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
