# Setup repair at global route can take out a buffer that repair_design had put in, and the merged
# net then passes the slew limit again (seven pins of one 64-load net at 321 ps), so repair_design
# has the last word before detailed routing.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
twr_report_arrivals

# hold patches in front of single endpoints
# Repair at global route stops short (RSZ-0064) on scan inputs of the packer rows whose gated tree
# arrives late: the chain's previous flop drives the scan input from its only output, which also
# feeds setup-critical logic, so the resizer will not slow that net. A buffer in front of the
# endpoint alone delays just the scan hop. Endpoints with too little setup slack are left to the
# resizer's report.
set hold_target $::env(HOLD_SLACK_MARGIN)
set hold_patched 0
for { set round 1 } { $round <= 4 } { incr round } {
  set ends {}
  foreach pin [get_pins -hierarchical -filter "direction == input" */SI] {
    if { [get_property $pin slack_min] < $hold_target && [get_property $pin slack_max] > 40.0 } {
      lappend ends [get_full_name $pin]
    }
  }
  if { [llength $ends] == 0 } {
    break
  }
  global_route -start_incremental
  foreach pin $ends {
    set load [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [$load getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_patch -net_name hold_patch_net
    incr hold_patched
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "hold patch round $round: [llength $ends] endpoints"
}
puts "hold patches at global route: $hold_patched buffers"
report_worst_slack -min
report_worst_slack -max
report_tns
