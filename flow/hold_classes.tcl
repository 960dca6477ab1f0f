# Hold cells of a layout stage by the kind of endpoint they delay

source [file dirname [info script]]/setup.tcl
set stage $::env(HOLD_STAGE)
if {$stage ni {cts global_route}} {
  error "hold classes: stage $stage has no hold repair; name cts or global_route"
}
set earlier_stage [dict get {cts place global_route cts} $stage]
set margin $hold_margin($stage)
set parasitics [dict get {cts placement global_route global_routing} $stage]
foreach needed [list $build/$stage/$design.odb $build/$earlier_stage/$design.def] {
  if {![file exists $needed]} {
    error "hold classes: no $needed"
  }
}
load_stage $stage
set ::clock_tree_built 1
read_constraints
set_wire_values
estimate_parasitics -$parasitics

set block [ord::get_db_block]
set classes {shift port_data register_data sram clock_gate other}

# Cells of this stage's hold repair
# Hold cells that the earlier stage's DEF already lists belong to that stage and stay in place.
set earlier {}
set stream [open $build/$earlier_stage/$design.def]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*-\s+(hold\S*)\s} $line -> name]} {
    dict set earlier $name 1
  }
}
close $stream
set own {}
set inherited 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  if {[dict exists $earlier $name]} {
    incr inherited
  } else {
    lappend own $inst
  }
}

# Endpoint kinds
proc is_sequential {master} {
  if {[$master isBlock]} {
    return 1
  }
  foreach pin {CLK CLK_N GCLK} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# The kind of a timing endpoint, from its pin and the start of its worst hold path
proc endpoint_class {pin_name start_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return other
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [$inst getMaster]
  set terminal [get_property $pin lib_pin_name]
  if {[$master isBlock]} {
    return sram
  }
  if {[$master findMTerm GCLK] ne "NULL" && $terminal in {GATE SCE}} {
    return clock_gate
  }
  if {$terminal eq "SCD"} {
    return shift
  }
  if {$terminal eq "D"} {
    if {[get_ports -quiet $start_name] ne ""} {
      return port_data
    }
    return register_data
  }
  return other
}

# Worst hold path into a pin: {slack start}
proc worst_hold {endpoint} {
  set target [get_ports -quiet $endpoint]
  if {$target eq ""} {
    set target [get_pins $endpoint]
  }
  set path [lindex [find_timing_paths -path_delay min -to $target -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  return [list [$path slack] [start_name $path]]
}

# A path's start: its port, or the register that launches it
proc start_name {path} {
  set name [get_full_name [$path startpoint]]
  if {[get_ports -quiet $name] ne ""} {
    return $name
  }
  return [get_full_name [get_cells -of_objects [$path startpoint]]]
}

# Endpoints behind a cell: register, latch and macro inputs and output ports, found through the combinational logic
# in its fanout
proc endpoints_behind {inst} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[is_sequential [$load_inst getMaster]]} {
          lappend found "[$load_inst getName]/[[$load getMTerm] getName]"
        } elseif {![dict exists $seen [$load_inst getName]]} {
          dict set seen [$load_inst getName] 1
          lappend queue $load_inst
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Hold cells by class
# A cell that reaches several endpoints counts once, for the endpoint with the least hold slack.
proc count_cells {insts} {
  set counts [dict create]
  foreach class $::classes {
    dict set counts $class 0
  }
  set worst_hold_cache [dict create]
  foreach inst $insts {
    set chosen ""
    foreach endpoint [endpoints_behind $inst] {
      if {![dict exists $worst_hold_cache $endpoint]} {
        dict set worst_hold_cache $endpoint [worst_hold $endpoint]
      }
      set hold [dict get $worst_hold_cache $endpoint]
      if {$hold eq ""} continue
      if {$chosen eq "" || [lindex $hold 0] < [lindex $chosen 1]} {
        set chosen [list $endpoint {*}$hold]
      }
    }
    if {$chosen eq ""} {
      error "hold classes: hold cell [$inst getName] reaches no timed endpoint"
    }
    dict incr counts [endpoint_class [lindex $chosen 0] [lindex $chosen 2]]
  }
  return $counts
}

# Endpoints under the margin by class, and the worst of each class
proc count_endpoints {margin} {
  set counts [dict create]
  set worst [dict create]
  foreach class $::classes {
    dict set counts $class 0
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path pin]
    set class [endpoint_class [get_full_name $pin] [start_name $path]]
    dict incr counts $class
    if {![dict exists $worst $class] || [sta::time_sta_ui [$path slack]] < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list [sta::time_sta_ui [$path slack]] [get_full_name $pin]]
    }
  }
  return [list $counts $worst]
}

# Bypass and remove a buffer: its loads move to its input net
proc remove_buffer {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "" || $output eq "" || $input eq "NULL" || $output eq "NULL"} {
    error "hold classes: hold cell [$inst getName] is not wired as a buffer"
  }
  # Port buffers are untouchable, so the flag is lifted while their input moves.
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set untouchable [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $untouchable
    }
  }
  foreach bterm [$output getBTerms] {
    error "hold classes: hold cell [$inst getName] drives port [$bterm getName]"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set cell_counts [count_cells $own]
lassign [count_endpoints $margin] after_counts after_worst

# Before this stage's hold repair
# Removing the stage's hold cells gives the endpoints that the repair found under its margin. The sizing that the
# repair did alongside stays, so the count is close to, not exactly, that of the repair's own report.
foreach inst $own {
  remove_buffer $inst
}
estimate_parasitics -$parasitics
lassign [count_endpoints $margin] before_counts before_worst

# Report
set report $build/$stage/hold_classes.txt
set stream [open $report w]
puts $stream "# Hold cells of stage $stage by endpoint class, margin $margin ns"
puts $stream "# class, hold cells of this stage, endpoints under the margin before and after its repair, worst slack before (ns) and its endpoint"
foreach class $classes {
  set worst_text "- -"
  if {[dict exists $before_worst $class]} {
    lassign [dict get $before_worst $class] slack pin
    set worst_text "[format %.3f $slack] $pin"
  }
  set line [format "%-14s %6d %6d %6d %s" $class [dict get $cell_counts $class] [dict get $before_counts $class] \
    [dict get $after_counts $class] $worst_text]
  puts $stream $line
  puts "hold classes: $stage $line"
}
set total_cells [tcl::mathop::+ {*}[dict values $cell_counts]]
set total_before [tcl::mathop::+ {*}[dict values $before_counts]]
set total_after [tcl::mathop::+ {*}[dict values $after_counts]]
set line [format "%-14s %6d %6d %6d" total $total_cells $total_before $total_after]
puts $stream $line
puts $stream "# $inherited hold cells from stage $earlier_stage not counted"
close $stream
puts "hold classes: $stage $line"
puts "hold classes: $stage $inherited hold cells from stage $earlier_stage not counted"
if {$total_cells != [llength $own]} {
  error "hold classes: $total_cells of [llength $own] hold cells classified"
}
