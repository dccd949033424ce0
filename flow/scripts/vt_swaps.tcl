# threshold swaps kept as lines of instance and master; each is applied to the loaded database
proc twr_apply_swaps { file } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if { [llength $line] == 2 } {
      dict set swaps [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle
  dict for {name master} $swaps {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 950 "vt eco: no instance $name in the routed database"
    }
    $inst swapMaster [$db findMaster $master]
  }
  return $swaps
}
