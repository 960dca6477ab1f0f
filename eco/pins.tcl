# Revision B, first stage: the output bus leaves its revision A repeaters and moves to the east third of the south edge

source [file dirname [info script]]/setup.tcl
load_stage start
read_revision_b_constraints
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set folder $build/pins
file mkdir $folder

# Fillers and metal fill
# Both come back in the last stage. Fill shapes would otherwise block the new wires.
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

# Output ports in revision A's order along the south edge
set output_ports {}
foreach bterm [$block getBTerms] {
  if {[string match rep_out_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend output_ports [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set output_ports [lsort -integer -index 1 $output_ports]
if {[llength $output_ports] != 275} {
  error "expected 275 rep_out ports, found [llength $output_ports]"
}

# Repeaters that serve only one port
# Walking back from the port buffer, a buffer or inverter whose output feeds nothing but the next cell towards the
# port (antenna diodes aside) exists only for that port's revision A route, so it goes. The walk stops at the first
# cell that also serves other loads, or at the register. An odd count of inverters keeps the one nearest the
# register, so the port keeps its polarity.
proc is_repeater {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|bufinv|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} \
    [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  regexp {^sky130_fd_sc_hd__(inv|clkinv|bufinv)_} [[$inst getMaster] getName]
}
proc is_diode {iterm} {
  string match sky130_fd_sc_hd__diode_* [[[$iterm getInst] getMaster] getName]
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}
proc diodes_on {net} {
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} {
      lappend diodes [$iterm getInst]
    }
  }
  return $diodes
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal output"
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal input"
}

set removed_cells {}
set removed_diodes {}
set port_buffers {}
set touched_nets {}
foreach entry $output_ports {
  set bterm [lindex $entry 0]
  set port_net [$bterm getNet]
  set port_buffer [[$port_net getFirstOutput] getInst]
  if {[[$port_buffer getMaster] getName] ne "sky130_fd_sc_hd__buf_4"} {
    error "[$bterm getName] is driven by [$port_buffer getName], not by its port buffer"
  }
  lappend port_buffers $port_buffer

  set chain {}
  set net [[input_of $port_buffer] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "net [$net getName] towards [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst] || [llength [loads_of $net]] != 1} break
    lappend chain $inst
    set net [[input_of $inst] getNet]
  }
  set inverters [lsearch -all [lmap inst $chain { is_inverter $inst }] 1]
  if {[llength $inverters] % 2} {
    set chain [lrange $chain 0 [expr {[lindex $inverters end] - 1}]]
  }
  set root_net [[input_of [expr {[llength $chain] ? [lindex $chain end] : $port_buffer}]] getNet]

  # Port buffer onto the root net, then the chain and its diodes go
  # The port buffers are untouchable since placement, which also bars rewiring them, so that is lifted for the edit.
  set buffer_input [input_of $port_buffer]
  $port_buffer setDoNotTouch 0
  $buffer_input disconnect
  $buffer_input connect $root_net
  $port_buffer setDoNotTouch 1
  foreach inst $chain {
    set output_net [[output_of $inst] getNet]
    foreach diode [diodes_on $output_net] {
      lappend removed_diodes [$diode getName]
      odb::dbInst_destroy $diode
    }
    lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
  foreach diode [diodes_on $port_net] {
    lappend removed_diodes [$diode getName]
    odb::dbInst_destroy $diode
  }
  lappend touched_nets $root_net $port_net
}
puts "pins: [llength $removed_cells] repeaters and [llength $removed_diodes] diodes removed from the output nets"

# Mirrored span
# Revision A's span is mirrored about the die's centre line, and each pin keeps its place in the order, so the whole
# bus moves east by one offset. The offset is kept to the met2 track pitch, so that pins stay on tracks.
set die [$block getDieArea]
set track_pitch 0.46
set first_x [expr {[lindex $output_ports 0 1] / double($dbu)}]
set last_x [expr {[lindex $output_ports end 1] / double($dbu)}]
set die_x [expr {([$die xMin] + [$die xMax]) / double($dbu)}]
set offset [expr {round(($die_x - $first_x - $last_x) / $track_pitch) * $track_pitch}]
puts [format "pins: revision A span %.3f to %.3f um, offset %.3f um, revision B span %.3f to %.3f um" \
  $first_x $last_x $offset [expr {$first_x + $offset}] [expr {$last_x + $offset}]]

set order_file [open $folder/pin_order.txt w]
puts $order_file "# port revision_a_x_um revision_b_x_um"
foreach entry $output_ports port_buffer $port_buffers {
  set bterm [lindex $entry 0]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  set x [expr {[lindex $entry 1] / double($dbu) + $offset}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
  puts $order_file [format "%s %.3f %.3f" [$bterm getName] [expr {[lindex $entry 1] / double($dbu)}] $x]

  # Port buffer on the first repeater row, beside its pin
  # Revision A keeps its port buffers fixed beside their pins, so each is freed to move with its pin
  set buffer_width [[$port_buffer getMaster] getWidth]
  $port_buffer setPlacementStatus PLACED
  $port_buffer setOrient R0
  $port_buffer setLocation [expr {round($x * $dbu) - $buffer_width / 2}] [[$block getCoreArea] yMin]
}
close $order_file

# Only the port buffers move here
legalise $port_buffers
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}
destroy_wires $touched_nets
global_route -end_incremental

write_names $folder/nets.txt [lsort -unique [lmap net $touched_nets { $net getName }]]
write_names $folder/port_buffers.txt [lmap inst $port_buffers { $inst getName }]
write_names $folder/removed.txt [concat $removed_cells $removed_diodes]
save_stage pins
