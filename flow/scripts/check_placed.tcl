set placed_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $placed_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set failures 0
puts "checking $placed_file"

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type == "POWER" ? "VDD" : "VSS"}]
    if { $net == "NULL" || [$net getName] != $wanted } {
      incr failures
      if { $failures <= 10 } {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}

# macros inside the core, on the manufacturing grid, apart from each other
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    incr failures
    puts "FAIL macro [$inst getName] lies outside the core"
  }
  set origin [$inst getOrigin]
  if { [lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0 } {
    incr failures
    puts "FAIL macro [$inst getName] is off the manufacturing grid"
  }
  if { ![$inst isFixed] } {
    incr failures
    puts "FAIL macro [$inst getName] is not fixed"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getName] >= [$second getName] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin] } {
      incr failures
      puts "FAIL macros [$first getName] and [$second getName] overlap"
    }
  }
}

# legal standard cell placement
if { [catch { check_placement -verbose } message] } {
  incr failures
  puts "FAIL check_placement: $message"
}

if { $failures > 0 } {
  puts "placed check: $failures failures"
  exit 1
}
puts "placed check: supplies connected, [llength $macros] macros legal, placement legal"
