# Settings and steps of the place-and-route tool that the layout flow's scripts leave out

# Effort: high adds setup repair and places again around new logic
proc ::pnr_hook::after_load {} {
  set_effort high
}

# Clock tree skew bound, inside the 0.6 ns limit within pix_clk; without it the tree spends skew on timing.
# The sink slew bound at the slow corner keeps clock pins under 150 ps at the typical corner, which thin clusters
# of input registers in the north strip exceeded (164.7 ps) without it.
set ::pnr_options(clock_tree_synthesis) {-max_skew 0.45 -max_sink_slew 0.2}

# Hold repair pads only the ends under the stage's margin. By default it also pads ends that already meet the margin,
# which at the global route took 3,215 cells for 15 ends under 0.05 ns.
set ::pnr_options(repair_timing_hold) {-hold_missed_only}

# Repair on extracted parasitics after detailed routing, with its own routing and antenna passes
# Its hold repair gets the same option as the earlier stages. Without it, 5 ends under 0.05 ns in layout L7 took 1,152
# buffers.
#
# The 125 MHz grade's routed repair left one endpoint at -0.043 ns in layout G10 and took its second round back: with
# 31.5% of the cells' area free, the tool priced 1% of the period at 2.7% of area there and stopped. The tool gives 10
# to 30% of area for 1% of period where the core has room. At 10 (layout G12) the repair stopped at -0.006 ns, pricing
# the period at 7.6%; at 30 (layout G13) it ended at +0.081 ns with no failing endpoint.
proc ::pnr_hook::after_route {} {
  if {$::grade == 125} {
    set_opt_config -area_per_period 30
  }
  repair_routed_timing -setup_margin 0.1 -hold_margin 0.05 -hold_args $::pnr_options(repair_timing_hold) \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}
