# Scan flop swap on the floorplan, ahead of placement

set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]

set scan_enable_port [$::scan_block findBTerm scan_en]
if {$scan_enable_port == "NULL"} {
  error "scan_replace: the design has no scan_en port"
}
set ::scan_enable [$scan_enable_port getNet]
set ::scan_q_count 0

# Role of a cell from its Liberty arcs: flop, latch, clock_gate or other
proc scan_cell_role {master} {
  set name [$master getName]
  if {[info exists ::scan_roles($name)]} {
    return $::scan_roles($name)
  }
  set role other
  set lib_cells [get_lib_cells -quiet */$name]
  if {[$master getType] == "CORE" && [llength $lib_cells] > 0} {
    set checks 0
    foreach arc_set [[lindex $lib_cells 0] timing_arc_sets] {
      switch -- [$arc_set role] {
        "Reg Clk to Q" { set role flop }
        "Latch En to Q" { set role latch }
        "setup" { incr checks }
      }
    }
    if {$role == "other" && $checks > 0 && [$master findMTerm GCLK] != "NULL"} {
      set role clock_gate
    }
  }
  set ::scan_roles($name) $role
  return $role
}

# The kit names each scan twin by an "s" ahead of the plain cell's name
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*__)([a-z]+_[0-9]+)$} $name -> prefix kind]} {
    error "scan_replace: cannot parse cell name $name"
  }
  set twin [$::scan_db findMaster "${prefix}s$kind"]
  if {$twin == "NULL"} {
    error "scan_replace: $name has no scan twin in the library"
  }
  foreach mterm [$master getMTerms] {
    if {[$twin findMTerm [$mterm getName]] == "NULL"} {
      error "scan_replace: [$twin getName] lacks pin [$mterm getName] of $name"
    }
  }
  return $twin
}

proc scan_area {master} {
  set dbu [$::scan_block getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Follow a net back through buffers and inverter pairs to the port that drives it
# Synthesis may buffer scan_en with two inverters, so an inverter counts too, and the port is returned only when the
# inverters on the way are even in number.
proc scan_root_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        if {$inversions % 2} {
          return ""
        }
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$lib_cell == ""} {
      return ""
    }
    if {[$lib_cell is_inverter]} {
      incr inversions
    } elseif {![$lib_cell is_buffer]} {
      return ""
    }
    set net [[$inst getFirstInput] getNet]
    if {$net == "NULL"} {
      return ""
    }
  }
  return ""
}

# Replace an instance by another master of the same pins plus SCD and SCE.
# odb swaps masters only between cells with identical pins, so the twin is
# created afresh under the same name, place and connections.
proc scan_swap {inst twin} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set dont_touch [$inst isDoNotTouch]
  set group [$inst getGroup]
  set region [$inst getRegion]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set new [odb::dbInst_create $::scan_block $twin $name]
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus $status
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SCE] connect $::scan_enable
  if {$dont_touch} {
    $new setDoNotTouch 1
  }
  if {$group != "NULL"} {
    $group addInst $new
  }
  if {$region != "NULL" && [$new getRegion] == "NULL"} {
    $region addInst $new
  }
  return $new
}

# Until the chains are stitched, each flop shifts its own Q. A flop whose Q is
# unused (only Q_N read) gets a net on Q, which the stitch needs anyway.
proc scan_tie_self {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::scan_block "scan_q_[incr ::scan_q_count]"]
    $q connect $net
  }
  [$inst findITerm SCD] connect $net
}

# Sort the sequential cells
set scan_flops {}
set scan_ready {}
set scan_gates {}
set scan_latches {}
foreach inst [$::scan_block getInsts] {
  set master [$inst getMaster]
  switch [scan_cell_role $master] {
    flop {
      if {[$master findMTerm SCD] == "NULL"} {
        lappend scan_flops $inst
      } else {
        lappend scan_ready $inst
      }
    }
    clock_gate { lappend scan_gates $inst }
    latch { lappend scan_latches $inst }
  }
}

# A scan flop from synthesis is accepted only when it already shifts on scan_en
foreach inst $scan_ready {
  set net [[$inst findITerm SCE] getNet]
  if {$net == "NULL" || [scan_root_port $net] != "scan_en"} {
    error "scan_replace: [$inst getName] is a scan flop whose SCE is not on scan_en"
  }
}

# Look up every twin first, so that an unknown kind stops the run before any edit
set scan_plan {}
foreach inst $scan_flops {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists scan_twins($name)]} {
    set scan_twins($name) [scan_twin $master]
    set scan_counts($name) 0
  }
  incr scan_counts($name)
  lappend scan_plan $inst $scan_twins($name)
}

# Clock gates must open in shift. The plain ones become their test-enable twin.
set scan_gate_swaps 0
foreach inst $scan_gates {
  set master [$inst getMaster]
  set sce [$inst findITerm SCE]
  if {$sce == "NULL"} {
    set name [$master getName]
    if {![info exists scan_twins($name)]} {
      set scan_twins($name) [scan_twin $master]
      set scan_counts($name) 0
    }
    incr scan_counts($name)
    lappend scan_plan $inst $scan_twins($name)
    incr scan_gate_swaps
  } elseif {[$sce getNet] == "NULL" || [scan_root_port [$sce getNet]] != "scan_en"} {
    error "scan_replace: clock gate [$inst getName] has SCE off scan_en, so its registers cannot shift"
  }
}

# Swap
set scan_area_before 0.0
set scan_area_after 0.0
set scan_cell_area 0.0
foreach inst [$::scan_block getInsts] {
  if {[[$inst getMaster] getType] == "CORE"} {
    set scan_cell_area [expr {$scan_cell_area + [scan_area [$inst getMaster]]}]
  }
}
foreach {inst twin} $scan_plan {
  set scan_area_before [expr {$scan_area_before + [scan_area [$inst getMaster]]}]
  set scan_area_after [expr {$scan_area_after + [scan_area $twin]}]
  set new [scan_swap $inst $twin]
  if {[$twin findMTerm SCD] != "NULL"} {
    scan_tie_self $new
  }
}

# Report
foreach name [lsort [array names scan_counts]] {
  puts [format "scan_replace: %-28s -> %-28s %6d" $name [$scan_twins($name) getName] $scan_counts($name)]
}
set scan_delta [expr {$scan_area_after - $scan_area_before}]
puts [format "scan_replace: %d flops and %d clock gates swapped, %d scan flops kept" \
  [llength $scan_flops] $scan_gate_swaps [llength $scan_ready]]
puts [format "scan_replace: cell area %.1f um2 -> %.1f um2 (+%.1f um2, +%.2f%%)" \
  $scan_cell_area [expr {$scan_cell_area + $scan_delta}] $scan_delta [expr {100.0 * $scan_delta / $scan_cell_area}]]
foreach inst $scan_latches {
  puts "scan_replace: latch [$inst getName] ([[$inst getMaster] getName]) is not scanned"
}
