# Layers of revision A1's metal fix, shared by its connect stage (eco/reva1/fix.tcl) and its routing stage
# (eco/reva1/route_held.tcl)

# The fix routes on met1 to met3 with every other wire held. A held signal net wired on these layers alone may be
# released and routed again, and a changed net may use no other.
set fix_layers {li1 mcon met1 via met2 via2 met3}

# The metal layers that a via joins
proc via_layers {via} {
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# The layers of one shape of a net's wire
proc shape_layers {shape} {
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getName]]
  }
  via_layers [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
}
