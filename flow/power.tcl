# Power grid

source [file dirname [info script]]/setup.tcl
load_stage floorplan
read_constraints
set_wire_values
hook after_load

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supplies
# The SRAM's own supplies are vccd1 and vssd1.
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Standard-cell grid
# met4 straps over the cells, met5 straps across the whole die. The met5 pitch and width keep the static drop along a
# strap fed from both die edges well inside the limit.
set met4_width 1.6
set met4_pitch 54.28
set met5_width 8.0
set met5_pitch 60.0
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 4}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grid: the SRAM rings on met4 join the met5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Feed points
# Each supply is fed at both die edges of every met5 strap, through a pin as wide as the strap. Pins that the grid
# generator made are replaced.
set met5 [[ord::get_db_tech] findLayer met5]
set die [$block getDieArea]
set feed_length [expr {round($met5_width * $dbu)}]
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set feeds 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $met5} continue
      if {[$shape xMin] > [$die xMin] || [$shape xMax] < [$die xMax]} continue
      foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $feed_length}] \
                            [expr {[$die xMax] - $feed_length}] [$die xMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 $x0 [$shape yMin] $x1 [$shape yMax]
        $pin setPlacementStatus FIRM
        incr feeds
      }
    }
  }
  if {$feeds == 0} {
    error "$net_name has no met5 strap across the die"
  }
  puts "power: $net_name fed at $feeds points"
}

# Checks
foreach net_name {VPWR VGND} {
  check_power_grid -net $net_name
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "power: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}

save_stage power
