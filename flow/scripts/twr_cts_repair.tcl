# timing repair after the tree, from the database written before it (4_1_pre_repair): useful skew
# where the level asks for it, then setup and hold repair and legalization
if { [info exists ::env(TWR_SKEW_PATTERN)] && $::env(TWR_SKEW_PATTERN) ne "" } {
  source $::env(FLOW_SCRIPTS)/top_useful_skew.tcl
}
# hold buffers on the shift paths exceed the default fifth of the instances
repair_timing_helper -max_buffer_percent 40
# the cells that repair added join the fences of the cells that they drive
source $::env(FLOW_SCRIPTS)/join_fences.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
