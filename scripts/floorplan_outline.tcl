# die, core and utilization at floorplan (cells, taps and macros over the core) of OUTLINE_DB
if { ![info exists ::env(OUTLINE_DB)] || ![file exists $::env(OUTLINE_DB)] } {
  puts "OUTLINE FAIL no floorplan database"
  exit 1
}
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set utilization [expr { 100.0 * $cell_area / ([$core dx] * double([$core dy])) }]
puts [format "OUTLINE %s die %.3f x %.3f um core %.3f x %.3f um utilization %.1f%%" [$block getName] \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $utilization]
