# Revision B, second stage: repeaters and hold cells for the moved output nets, at the revision B budgets

source [file dirname [info script]]/setup.tcl
load_stage pins
read_revision_b_constraints
set_wire_values

set block [ord::get_db_block]
set folder $build/repair
file mkdir $folder

# Only the moved nets may change
# Every other net and every instance is marked untouchable for the repair, so that it can only add and size cells on
# the output nets. The marks are taken off again before the database is saved.
set free_nets [dict create]
foreach name [read_names $build/pins/nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "moved net $name is missing"
  }
  dict set free_nets $net 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $free_nets $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before $inst [[$inst getMaster] getName]
  dict set places_before $inst [list {*}[$inst getLocation] [$inst getOrient]]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
puts "repair: [dict size $free_nets] nets free, [llength $held_nets] nets and [llength $held_insts] instances held"

# Repair
# Every cell that was there before is locked as well, because the repair moves untouchable cells to make room for its
# buffers otherwise. Cell moves, pin swaps, clones and the last-gasp steps are left out: they act on cells outside the
# moved nets, and the last of them can change the clock tree.
# The repair times the design on placement estimates. On the global routes of the routed database, held paths show
# hold misses of up to 0.066 ns that extraction does not, and setup repair is taken back whenever it costs hold slack
# there: in run E5 that left rep_out_data[19] 0.021 ns short after routing, and on placement estimates the outputs
# closed with 0.301 ns to spare.
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement
report_stage repair_before none
lock_instances {}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.1 -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
  -skip_placing_again
repair_timing -hold -hold_margin 0.05 -hold_missed_only -skip_cell_moves -skip_placing_again

# New cells are legalised around the locked ones
unlock_instances
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters_before $inst]} {
    lappend added $inst
  }
}
legalise $added
global_route -end_incremental -congestion_report_file $folder/congestion.rpt

# Changes, counted against the start of this stage
set resized {}
set moved {}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters_before $inst]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
    continue
  }
  if {[dict get $masters_before $inst] ne [[$inst getMaster] getName]} {
    lappend resized "[$inst getName] [dict get $masters_before $inst] [[$inst getMaster] getName]"
  }
  if {[dict get $places_before $inst] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved "[$inst getName] [dict get $places_before $inst]"
  }
}
puts "repair: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved"
write_names $folder/added.txt $added
write_names $folder/resized.txt $resized
write_names $folder/moved.txt $moved

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
save_stage repair
report_stage repair global_routing
