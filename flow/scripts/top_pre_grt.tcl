# horizontal capacity of the spine
# The spine's height is derived for the platform's 25% adjustment (TWR_SPINE_ADJUSTMENT). The 63.856 um
# spine routed globally only with 10% on M4 and M6 (25% left 2,723 units of overflow after five
# rounds, 15% 8 units after 25), and the detailed router then left about 20,000 violations at the
# spine's centre after two passes.
set_global_routing_layer_adjustment M4 $::env(TWR_SPINE_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(TWR_SPINE_ADJUSTMENT)

# Clock nets stay on M5 to M7, whose resistance the tree and its balance assumed (set_wire_rc -clock
# -layer M5). Routed on any layer, the gate driver of the allocator's cluster and one branch arm came
# out slow enough at global route to put gated allocator registers 160 ps after the target at FF
# (hold -81.5 ps, run record Top closure, run 4).
set_routing_layers -clock M5-M7

# the tree's root nets carry the builder's double-spacing rule; at the congested spine centre the
# router drops it one net per round of five, so the first pass routes them without it
source $::env(FLOW_SCRIPTS)/clear_ndr.tcl

# With TWR_ALLOW_CONGESTION set, the congestion that global routing leaves is kept for detailed
# routing, as in the first pass. With no repair at global route and no power recovery, the flow's
# incremental pair has nothing to reroute, and its closing call would reject the congestion: both
# become no-ops, and the full call accepts the congestion. TWR_ALLOW_CONGESTION=repair keeps the
# incremental pair for the nets that repair changes and lets its closing call accept the congestion.
if { [info exists ::env(TWR_ALLOW_CONGESTION)] && [llength [info commands ::twr_global_route]] == 0 } {
  rename ::global_route ::twr_global_route
  proc ::global_route { args } {
    set start [expr {[lsearch -exact $args -start_incremental] >= 0}]
    if { ($start || [lsearch -exact $args -end_incremental] >= 0) && $::env(TWR_ALLOW_CONGESTION) ne "repair" } {
      puts "global_route $args: skipped, nothing to reroute in the first pass"
      return
    }
    if { $start } {
      return [::twr_global_route {*}$args]
    }
    if { [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    return [::twr_global_route {*}$args]
  }
}

# Hold alone on the global routes (TOP_GRT_REPAIR=hold): setup repair there stays at the cluster-link
# inputs, which it cannot reach, and hold waits behind it (run 4 of the run record Top closure). Hold
# repair runs without -allow_setup_violations, so it does not push a path into a setup miss.
if { [info exists ::env(TWR_GRT_REPAIR)] && $::env(TWR_GRT_REPAIR) eq "hold" &&
     [llength [info commands ::twr_repair_timing_helper]] == 0 } {
  rename ::repair_timing_helper ::twr_repair_timing_helper
  proc ::repair_timing_helper { args } {
    return [::twr_repair_timing_helper -hold {*}$args]
  }
}

# The top's clock balance is trimmed again on the global routes (top_grt_clock_balance.tcl), ahead of
# the first repair there, so that repair and the legalization after it see the balanced tree. It
# runs with repair at global route only (TOP_GRT_REPAIR 1 or hold), since that legalizes its pads.
if { [info exists ::env(TWR_GRT_CLOCK_BALANCE)] && $::env(TWR_GRT_CLOCK_BALANCE) &&
     [llength [info commands ::twr_repair_design_helper]] == 0 } {
  rename ::repair_design_helper ::twr_repair_design_helper
  proc ::repair_design_helper { args } {
    source $::env(FLOW_SCRIPTS)/top_grt_clock_balance.tcl
    return [::twr_repair_design_helper {*}$args]
  }
}

# The cells that repair adds at global route join the fences of the cells that they drive before
# each legalization (join_fences.tcl).
if { [llength [info commands ::twr_detailed_placement]] == 0 } {
  rename ::detailed_placement ::twr_detailed_placement
  proc ::detailed_placement { args } {
    source $::env(FLOW_SCRIPTS)/join_fences.tcl
    return [::twr_detailed_placement {*}$args]
  }
}
