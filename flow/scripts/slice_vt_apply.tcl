source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_SOURCE)
foreach lef $::env(ECO_EXTRA_LEFS) {
  read_lef -library $lef
}
source $::env(FLOW_SCRIPTS)/vt_swaps.tcl
set count [dict size [twr_apply_swaps $::env(ECO_SWAPS)]]
puts "vt eco: $count cells change flavour"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/5_route.sdc
