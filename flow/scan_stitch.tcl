# Scan chain stitching by placement, after the first global placement

set ::stitch_block [ord::get_db_block]
set ::stitch_dbu [$::stitch_block getDbUnitsPerMicron]
set pixel_chains 7
set config_chain 7

# Clock port and inversion behind a net, through buffers, inverters and clock gates
proc stitch_clock_root {net} {
  set name [$net getName]
  if {[info exists ::stitch_roots($name)]} {
    return $::stitch_roots($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      set ::stitch_roots($name) [list [$bterm getName] 0]
      return $::stitch_roots($name)
    }
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    error "scan_stitch: clock net $name has no driver"
  }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  set invert 0
  if {[[$driver getMTerm] getName] == "GCLK"} {
    set input [$inst findITerm CLK]
  } elseif {$lib_cell != "" && [$lib_cell is_buffer]} {
    set input [$inst getFirstInput]
  } elseif {$lib_cell != "" && [$lib_cell is_inverter]} {
    set input [$inst getFirstInput]
    set invert 1
  } else {
    error "scan_stitch: clock net $name comes from [$inst getName] ($cell), which is no buffer, inverter or clock gate"
  }
  if {[$input getNet] == "NULL"} {
    error "scan_stitch: clock input of [$inst getName] is open"
  }
  lassign [stitch_clock_root [$input getNet]] port inverted
  set ::stitch_roots($name) [list $port [expr {$inverted ^ $invert}]]
  return $::stitch_roots($name)
}

# Clock gate behind a clock net, through buffers and inverters; empty where the net comes from the port ungated
proc stitch_clock_gate {net} {
  set name [$net getName]
  if {[info exists ::stitch_gates($name)]} {
    return $::stitch_gates($name)
  }
  set gate ""
  set driver [$net getFirstOutput]
  if {[$net getBTermCount] == 0 && $driver != "NULL"} {
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] == "GCLK"} {
      set gate [$inst getName]
    } else {
      set gate [stitch_clock_gate [[$inst getFirstInput] getNet]]
    }
  }
  set ::stitch_gates($name) $gate
  return $gate
}

proc stitch_has_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc stitch_q_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net == "NULL"} {
    error "scan_stitch: [$inst getName] has no net on Q"
  }
  return $net
}

# Nearest neighbour from a start point, over a grid of bins that holds some
# four flops each. Empty bins (macros) only widen the search.
proc stitch_order {records start} {
  set count [llength $records]
  if {$count == 0} {
    return {}
  }
  set xs [lsort -integer [lmap record $records {lindex $record 1}]]
  set ys [lsort -integer [lmap record $records {lindex $record 2}]]
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set area [expr {max([lindex $xs end] - $x0, 1) * double(max([lindex $ys end] - $y0, 1))}]
  set bin [expr {max(int(sqrt($area / ($count / 4.0))), 1)}]
  set columns [expr {([lindex $xs end] - $x0) / $bin + 1}]
  set rows [expr {([lindex $ys end] - $y0) / $bin + 1}]
  foreach record $records {
    lappend bins([expr {([lindex $record 1] - $x0) / $bin}],[expr {([lindex $record 2] - $y0) / $bin}]) $record
  }

  lassign $start x y
  set ordered {}
  while {[llength $ordered] < $count} {
    set column [expr {min(max(($x - $x0) / $bin, 0), $columns - 1)}]
    set row [expr {min(max(($y - $y0) / $bin, 0), $rows - 1)}]
    set best ""
    set best_distance 0
    for {set ring 0} {$ring < max($columns, $rows)} {incr ring} {
      set cells {}
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        lappend cells $i,[expr {$row - $ring}] $i,[expr {$row + $ring}]
      }
      for {set j [expr {$row - $ring + 1}]} {$j < $row + $ring} {incr j} {
        lappend cells [expr {$column - $ring}],$j [expr {$column + $ring}],$j
      }
      foreach cell [lsort -unique $cells] {
        if {![info exists bins($cell)]} {
          continue
        }
        foreach record $bins($cell) {
          set distance [expr {abs([lindex $record 1] - $x) + abs([lindex $record 2] - $y)}]
          if {$best == "" || $distance < $best_distance} {
            set best $record
            set best_distance $distance
            set best_bin $cell
          }
        }
      }

      # Flops in the next ring lie at least this ring's width away
      if {$best != "" && $best_distance <= $ring * $bin} {
        break
      }
    }
    set members $bins($best_bin)
    set members [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    if {$members == {}} {
      unset bins($best_bin)
    } else {
      set bins($best_bin) $members
    }
    lappend ordered $best
    set x [lindex $best 1]
    set y [lindex $best 2]
  }
  return $ordered
}

# A net whose value comes from tie cells through buffers alone
proc stitch_is_constant {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return 0
    }
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return 1
  }
  set inst [$driver getInst]
  if {![stitch_has_input $inst]} {
    return 1
  }
  set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$lib_cell == "" || ![$lib_cell is_buffer]} {
    return 0
  }
  return [stitch_is_constant [[$inst getFirstInput] getNet]]
}

# Remove a cell that drives nothing any more, and then whatever fed only it
proc stitch_sweep {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL"} {
      if {[$net getBTermCount] > 0 || [$net getITermCount] > 1} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    if {[$net getBTermCount] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {[$net getITermCount] == 0} {
      odb::dbNet_destroy $net
    } elseif {[$net getITermCount] == 1 && $driver != "NULL"} {
      stitch_sweep [$driver getInst]
    }
  }
}

# Flops by clock domain: {instance x y falling}
set domains [dict create pix_clk {} cfg_clk {}]
set flop_count 0
foreach inst [$::stitch_block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] == "NULL" || [$master findMTerm SCE] == "NULL"} {
    continue
  }
  set edge 0
  set clock [$inst findITerm CLK]
  if {$clock == "NULL"} {
    set clock [$inst findITerm CLK_N]
    set edge 1
  }
  if {$clock == "NULL" || [$clock getNet] == "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  lassign [stitch_clock_root [$clock getNet]] port inverted
  if {![dict exists $domains $port]} {
    error "scan_stitch: [$inst getName] is clocked from $port, which has no chain"
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed yet"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains $port [list $inst $x $y [expr {$edge ^ $inverted}] [stitch_clock_gate [$clock getNet]]]
  incr flop_count
}

# Reset synchronizers. A first stage has an asynchronous set or clear and a
# constant D. It is taken out of the placement order and put straight ahead of
# its second stage, so that its Q feeds that flop alone and never a scan_out.
set first_stages {}
foreach port [dict keys $domains] {
  foreach record [dict get $domains $port] {
    set inst [lindex $record 0]
    set async 0
    foreach pin {SET_B RESET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
        set async 1
      }
    }
    set data [[$inst findITerm D] getNet]
    if {!$async || $data == "NULL"} {
      continue
    }
    set driver [$data getFirstOutput]
    if {[$data getBTermCount] > 0 || ($driver != "NULL" && [stitch_has_input [$driver getInst]])} {
      continue
    }
    set second ""
    foreach load [[stitch_q_net $inst] getITerms] {
      if {[[$load getMTerm] getName] == "D" && [[[$load getInst] getMaster] findMTerm SCD] != "NULL"} {
        set second [[$load getInst] getName]
      }
    }
    if {$second == ""} {
      error "scan_stitch: synchronizer stage [$inst getName] has no second stage"
    }
    set ahead($second) $record
    dict set first_stages [$inst getName] $port
  }
}
foreach port [dict keys $domains] {
  set kept {}
  foreach record [dict get $domains $port] {
    if {![dict exists $first_stages [[lindex $record 0] getName]]} {
      lappend kept $record
    }
  }
  dict set domains $port $kept
}

# Seven bands of equal count on pix_clk, north to south, and one on cfg_clk
set pixel [lsort -integer -decreasing -index 2 [dict get $domains pix_clk]]
set config [dict get $domains cfg_clk]
if {[llength $pixel] < $pixel_chains || [llength $config] == 0} {
  error "scan_stitch: too few flops for the chains ([llength $pixel] on pix_clk, [llength $config] on cfg_clk)"
}
set bands {}
for {set band 0} {$band < $pixel_chains} {incr band} {
  set first [expr {$band * [llength $pixel] / $pixel_chains}]
  set last [expr {($band + 1) * [llength $pixel] / $pixel_chains - 1}]
  lappend bands [lrange $pixel $first $last]
}

# Where the scan pins are placed already, the chains take the bands in the
# pins' order along the edge. Otherwise chain 0 is the northern band.
set pin_order {}
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
  set height 0
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$::stitch_block findBTerm $port]
    if {$bterm == "NULL" || [$bterm getFirstPinPlacementStatus] == "NONE"} {
      set height ""
      break
    }
    set box [$bterm getBBox]
    set height [expr {$height + [$box yMin] + [$box yMax]}]
  }
  if {$height == ""} {
    set pin_order {}
    break
  }
  lappend pin_order [list $chain $height]
}
if {$pin_order != {}} {
  set sorted_bands $bands
  set band 0
  foreach entry [lsort -integer -decreasing -index 1 $pin_order] {
    lset sorted_bands [lindex $entry 0] [lindex $bands $band]
    incr band
  }
  set bands $sorted_bands
  puts "scan_stitch: chains follow the scan pins along the edge"
}
lappend bands $config

# One clock-gate domain after another
# A shift path between two domains has little common clock path, so the derates on both branches of the tree leave
# it short of hold at ff. Each domain of the band is therefore walked whole before the next, the nearest first, and
# the chain crosses between domains a few times only.
proc stitch_by_gate {records start} {
  set groups [dict create]
  foreach record $records {
    dict lappend groups [lindex $record 4] $record
  }
  set ordered {}
  while {[dict size $groups] > 0} {
    lassign $start x y
    set nearest ""
    dict for {gate members} $groups {
      foreach record $members {
        set distance [expr {abs([lindex $record 1] - $x) + abs([lindex $record 2] - $y)}]
        if {$nearest == "" || $distance < $nearest_distance} {
          set nearest $gate
          set nearest_distance $distance
        }
      }
    }
    set walk [stitch_order [dict get $groups $nearest] $start]
    dict unset groups $nearest
    lappend ordered {*}$walk
    set start [lrange [lindex $walk end] 1 2]
  }
  return $ordered
}

# Falling-edge flops go first, where they take a bit half a cycle before the
# rising-edge flops behind them.
set chains {}
set chain 0
foreach band $bands {
  set start [list [[$::stitch_block getCoreArea] xMin] [lindex [lindex $band 0] 2]]
  set scan_in [$::stitch_block findBTerm "scan_in\[$chain\]"]
  if {$scan_in != "NULL" && [$scan_in getFirstPinPlacementStatus] != "NONE"} {
    set box [$scan_in getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set falling {}
  set rising {}
  foreach record $band {
    if {[lindex $record 3]} {
      lappend falling $record
    } else {
      lappend rising $record
    }
  }
  set falling [stitch_by_gate $falling $start]
  if {$falling != {}} {
    set start [lrange [lindex $falling end] 1 2]
  }
  set order {}
  foreach record [concat $falling [stitch_by_gate $rising $start]] {
    set name [[lindex $record 0] getName]
    if {[info exists ahead($name)]} {
      lappend order [lindex $ahead($name) 0]
    }
    lappend order [lindex $record 0]
  }
  lappend chains $order
  incr chain
}

# Stitch
set stitched 0
set chain 0
foreach order $chains {
  set scan_in [$::stitch_block findBTerm "scan_in\[$chain\]"]
  set scan_out [$::stitch_block findBTerm "scan_out\[$chain\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    error "scan_stitch: no scan_in or scan_out port for chain $chain"
  }
  set previous [$scan_in getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $::stitch_block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [stitch_q_net $inst]
    incr stitched
  }

  # The netlist ties scan_out low, through buffers or not. That logic goes
  # once it drives nothing else, and the port moves to the last flop's Q.
  set port_net [$scan_out getNet]
  if {$port_net != "NULL"} {
    if {![stitch_is_constant $port_net]} {
      error "scan_stitch: [$scan_out getName] is driven by logic, not by a tie"
    }
    set driver [$port_net getFirstOutput]
    $scan_out disconnect
    if {[$port_net getBTermCount] == 0 && [$port_net getITermCount] == 1 && $driver != "NULL"} {
      $driver disconnect
      stitch_sweep [$driver getInst]
    }
    if {[$port_net getBTermCount] == 0 && [$port_net getITermCount] == 0} {
      odb::dbNet_destroy $port_net
    }
  }
  $scan_out connect $previous
  if {[$previous getBTermCount] == 1 && [$::stitch_block findNet [$scan_out getName]] == "NULL"} {
    $previous rename [$scan_out getName]
  }
  incr chain
}
foreach order $chains {
  if {[dict exists $first_stages [[lindex $order end] getName]]} {
    error "scan_stitch: a chain ends on synchronizer stage [[lindex $order end] getName]"
  }
}
if {$stitched != $flop_count} {
  error "scan_stitch: $stitched of $flop_count scan flops stitched"
}

# Chain list and report
set chain_file $::env(SBR_BUILD)/place/scan_chains.txt
file mkdir [file dirname $chain_file]
set stream [open $chain_file w]
puts $stream "# Scan chains of sbr, written by flow/scan_stitch.tcl: chain, order from scan_in, instance"
set chain 0
foreach order $chains {
  set wire 0.0
  set last ""
  set crossings 0
  set last_gate ""
  foreach inst $order {
    set box [$inst getBBox]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin == "NULL"} {
      set clock_pin [$inst findITerm CLK_N]
    }
    set gate [stitch_clock_gate [$clock_pin getNet]]
    if {$last != ""} {
      set wire [expr {$wire + abs([$box xMin] - [$last xMin]) + abs([$box yMin] - [$last yMin])}]
      if {$gate != $last_gate} {
        incr crossings
      }
    }
    set last $box
    set last_gate $gate
  }
  set clock [expr {$chain == $config_chain ? "cfg_clk" : "pix_clk"}]
  puts $stream "# chain $chain $clock length [llength $order]"
  puts [format "scan_stitch: chain %d on %s, %d flops, %.1f mm between flops, %d clock-gate domain crossings" \
    $chain $clock [llength $order] [expr {$wire / $::stitch_dbu / 1000.0}] $crossings]
  incr chain
}
set chain 0
foreach order $chains {
  set position 0
  foreach inst $order {
    puts $stream "$chain $position [$inst getName]"
    incr position
  }
  incr chain
}
close $stream
puts "scan_stitch: [dict size $first_stages] synchronizer first stages placed ahead of their second stage"
puts "scan_stitch: wrote $chain_file"
