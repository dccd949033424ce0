# shared by both levels after the clock tree: macros back on the tree, port budgets from the tree,
# then timing repair

source $::env(FLOW_SCRIPTS)/hang_macro_clocks.tcl
source $::env(FLOW_SCRIPTS)/scan_restitch.tcl
if { $::env(DESIGN_NAME) eq "twr_slice" } {
  source $::env(FLOW_SCRIPTS)/slice_clock_balance.tcl
}
if { [info exists ::twr_clock_taps] } {
  source $::env(FLOW_SCRIPTS)/top_leaf_balance.tcl
  source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl
}

# the SDC's port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(TWR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "after the tree, before repair"
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_pre_repair.sdc
# spread of the register clock arrivals at the slow corner, before repair
source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
twr_report_arrivals
if { [info exists ::env(TWR_CTS_TRIAL)] } {
  error "clock tree trial: stopped before repair"
}
source $::env(FLOW_SCRIPTS)/twr_cts_repair.tcl
