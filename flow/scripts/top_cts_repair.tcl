# repair after the tree, restarted from the database that the tree step wrote before repair; the
# stage's results are written as the tree step writes them
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_pre_repair.odb 4_1_pre_repair.sdc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "restart before repair"
report_worst_slack -max
report_worst_slack -min
source $::env(FLOW_SCRIPTS)/twr_cts_repair.tcl
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
