# Skew within each clock, insertion delay and mean arrivals of the routed layout
#
# The arrivals are those of every register clock pin, with the routed parasitics, at the slow and the fast corner.
# The script fails when the arrivals of pix_clk spread by 0.6 ns or more, or when the two clocks' mean arrivals differ
# by more than 0.3 ns, which is what the cfg_clk root delay is for.

source [file dirname [info script]]/setup.tcl
set database [expr {[info exists ::env(CLOCK_REPORT_DB)] ? $::env(CLOCK_REPORT_DB) : "$build/final/$design.odb"}]
read_db $database
set ::clock_tree_built 1
read_constraints
set spef [file rootname $database].spef
if {![file exists $spef]} {
  error "clock report: no parasitics at $spef"
}
read_spef $spef

set skew_limit 0.6
set mean_limit 0.3
set failed 0
set arrivals [dict create]
foreach clock {pix_clk cfg_clk} {
  dict set arrivals $clock [::clock_arrival::sinks $clock]
}
foreach corner {slow fast} {
  set means {}
  foreach clock {pix_clk cfg_clk} {
    set values [dict values [dict get $arrivals $clock $corner]]
    if {[llength $values] == 0} {
      error "clock report: no register clock pins of $clock at $corner"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend means $mean
    puts [format "clock report: %-4s %-7s %5d pins, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      $corner $clock [llength $values] $low $high $mean [expr {$high - $low}]]
    if {$clock eq "pix_clk" && $high - $low >= $skew_limit} {
      puts "clock report: FAIL pix_clk spreads by [format %.3f [expr {$high - $low}]] ns at $corner"
      incr failed
    }
  }
  set gap [expr {[lindex $means 1] - [lindex $means 0]}]
  puts [format "clock report: %-4s cfg_clk minus pix_clk mean arrival %.3f ns" $corner $gap]
  if {abs($gap) > $mean_limit} {
    puts "clock report: FAIL mean arrivals differ by [format %.3f $gap] ns at $corner"
    incr failed
  }
}
if {$failed} {
  error "clock report: $failed checks failed"
}
puts "clock report: 4 passed, 0 failed"
