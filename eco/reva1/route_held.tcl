# Revision A1: routing of the changed nets on met1 to met3, every other wire held in place

foreach name {RA1_DEF RA1_NETS RA1_SRAM_LEF RA1_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route_held: $name is not set"
  }
}
set out $::env(RA1_OUT)
file mkdir $out
source [file dirname [file normalize [info script]]]/layers.tcl

# Physical views and the patched design
set lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
read_lef $::env(RA1_SRAM_LEF)
read_def $::env(RA1_DEF)
set block [ord::get_db_block]

# Changed nets
set channel [open $::env(RA1_NETS)]
set changed {}
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_held: changed net $name is not in the design"
  }
  if {[$net isSpecial]} {
    error "route_held: changed net $name is a special net"
  }
  dict set changed $name $net
}
close $channel
if {![dict size $changed]} {
  error "route_held: no changed nets in $::env(RA1_NETS)"
}

# The changed nets lose whatever wire they still have, so that each is routed whole.
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Held nets
# The router moves any regular wire that is in its way, even one of type FIXED. Each held net is therefore made special
# and its wire is copied into special wiring, which the router reads as fixed shapes and never edits.
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set cut [$via getBBox]
      set x [expr {[$box xMin] - [$cut xMin]}]
      set y [expr {[$box yMin] - [$cut yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
}

# Nets of one pin become special too, because the global router refuses a net whose only pin lies above met3 (the
# SRAM outputs on met4). A net with pins but no wire outside the list would be routed as well, so it stops the run.
set held {}
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    hold_net $net
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
    continue
  } else {
    $net setSpecial
  }
  lappend held $net
}
puts "route_held: [dict size $changed] changed nets, [llength $held] nets held"
if {[llength $open_nets]} {
  error "route_held: [llength $open_nets] unrouted nets are not in the changed list, such as [lindex $open_nets 0]"
}

# Routing on met1 to met3
# Where the router cannot close, the held nets beside its violations and beside the pins that it could not reach are
# released and rerouted with the changed nets, in up to four rounds. Only signal nets wired on met1 to met3 alone are
# released, so the clock nets and every held met4 wire stay as they are.
set_routing_layers -signal met1-met3 -clock met1-met3
set cell_count [llength [$block getInsts]]
set released {}

# Held net wired on met1 to met3 alone and touching one of the boxes
proc releasable {net boxes} {
  set near 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set layers [via_layers [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer ni $::fix_layers} {
          return 0
        }
      }
      if {$near} continue
      set box [$sbox getBox]
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
          set near 1
          break
        }
      }
    }
  }
  return $near
}

# Violation boxes of the router's report, and the pins of changed nets that no wire reaches, widened by a margin
proc problem_boxes {report margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
        [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
    }
  }
  close $channel
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  dict for {name net} $::changed {
    set wire_boxes {}
    if {[$net getWire] ne "NULL"} {
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        lappend wire_boxes [$shape getBox]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set reached 0
      foreach box $wire_boxes {
        if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        set wide [expr {round(2 * $margin * $dbu)}]
        lappend boxes [list [expr {[$pin xMin] - $wide}] [expr {[$pin yMin] - $wide}] [expr {[$pin xMax] + $wide}] [expr {[$pin yMax] + $wide}]]
      }
    }
  }
  return $boxes
}

# Held nets beside some boxes, wired on met1 to met3 alone, become changed nets to be routed again
proc release_near {boxes} {
  set count 0
  foreach net $::held {
    if {[$net getSigType] ne "SIGNAL" || ![llength [$net getSWires]]} continue
    if {![releasable $net $boxes]} continue
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    dict set ::changed [$net getName] $net
    lappend ::released [$net getName]
    incr count
  }
  set ::held [lmap net $::held { expr {[dict exists $::changed [$net getName]] ? [continue] : $net} }]
  return $count
}

# The output pins of the spares in use were never routed, and held wires can shut them in, which stops the router
# (DRT-0073). The held nets within 1 um of them are released before the first round.
set dbu [$block getDbUnitsPerMicron]
set boxes {}
dict for {name net} $changed {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match spare_* [[$driver getInst] getName]]} continue
  set pin [$driver getBBox]
  lappend boxes [list [expr {[$pin xMin] - $dbu}] [expr {[$pin yMin] - $dbu}] [expr {[$pin xMax] + $dbu}] \
    [expr {[$pin yMax] + $dbu}]]
}
puts "route_held: [release_near $boxes] held nets released beside [llength $boxes] spare outputs"

for {set round 1} {$round <= 4} {incr round} {
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # A group's own cells crowd a few gcells with pins, where the held wires leave little room, so the global route may
  # end a track or two over there. The detailed router's result is what is checked.
  global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
  # The router cures antennas with diodes by default, which would add cells to a metal-only fix, so it may only bridge.
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer met1 -top_routing_layer met3 -bridge_antennas -verbose 1

  set boxes [problem_boxes $out/drc.rpt 1.0]
  puts "route_held: round $round, [llength $boxes] violations and unreached pins"
  if {![llength $boxes] || $round == 4} break
  set count [release_near $boxes]
  puts "route_held: round $round, $count held nets released"
  if {!$count} break
}

# Every net that was routed here, for the splice and the comparison with revision A
set stream [open $out/rerouted_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
puts "route_held: [llength $released] held nets released: $released"

# Checks on the result
set faults {}
if {[llength [$block getInsts]] != $cell_count} {
  lappend faults "the router changed the cell count from $cell_count to [llength [$block getInsts]]"
}
if {[file size $out/drc.rpt] > 0} {
  lappend faults "the router left violations, see $out/drc.rpt"
}
drt::check_drc -output_file $out/drc_check.rpt
if {[file size $out/drc_check.rpt] > 0} {
  lappend faults "the rule check found violations, see $out/drc_check.rpt"
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set stray_layers {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend faults "changed net $name is not routed"
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    foreach layer [shape_layers $shape] {
      if {$layer ni $fix_layers} {
        dict set stray_layers $name $layer 1
      }
    }
  }
}
dict for {name layers} $stray_layers {
  lappend faults "changed net $name has wire on [join [dict keys $layers]]"
}

# Opens and dead ends, by metal alone
set opens [check_wiring -verbose]
if {$opens > 0} {
  lappend faults "$opens wiring faults on the changed nets"
}

set antenna_nets 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL" && [check_antennas -net $name] > 0} {
    incr antenna_nets
  }
}
if {$antenna_nets} {
  lappend faults "$antenna_nets changed nets break the antenna rules"
}

# Held nets go back to regular nets without wire before the DEF is written. Their special wiring holds the router's
# small patches, which the DEF writer refuses as special wire (ODB-0465), and only the changed nets' wiring is wanted.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $out/routed.def

if {[llength $faults]} {
  foreach fault $faults {
    puts "route_held: $fault"
  }
  error "route_held: [llength $faults] faults"
}
puts "route_held: [dict size $changed] changed nets routed on met1 to met3 with no violations"
