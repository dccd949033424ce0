set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]
read_db $::env(CHECK_DB)
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  incr cells
  if { [string match "*_ASAP7_75t_SL" [$master getName]] } {
    incr slvt
  }
}
if { $cells == 0 } {
  puts "SLVT FAIL: no standard cells in $::env(CHECK_DB)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %d of %d cells, %.1f%% (limit %.1f%%)" $slvt $cells $share $limit]
if { $share > $limit } {
  puts "SLVT FAIL"
  exit 1
}
puts "SLVT PASS"
