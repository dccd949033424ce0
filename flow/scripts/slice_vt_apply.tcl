source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_SOURCE)
foreach lef $::env(ECO_EXTRA_LEFS) {
  read_lef -library $lef
}
set block [ord::get_db_block]
set db [ord::get_db]
set handle [open $::env(ECO_SWAPS)]
set count 0
foreach line [split [read $handle] \n] {
  if { [llength $line] == 2 } {
    set inst [$block findInst [lindex $line 0]]
    if { $inst eq "NULL" } {
      utl::error FLW 950 "vt eco: no instance [lindex $line 0] in the routed database"
    }
    $inst swapMaster [$db findMaster [lindex $line 1]]
    incr count
  }
}
close $handle
puts "vt eco: $count cells change flavour"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/5_route.sdc
