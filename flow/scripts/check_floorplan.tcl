set placed_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set floorplan_file $::env(RESULTS_DIR)/2_floorplan.odb
set failures 0

proc fail { message } {
  upvar #0 failures failures
  incr failures
  puts "FAIL $message"
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# utilization at floorplan: cells, taps and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
puts [format "utilization at floorplan %.1f%%" $utilization]
if { $utilization < 50.0 || $utilization > 56.0 } {
  fail [format "utilization %.1f%% outside 50..56%%" $utilization]
}

read_db $placed_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "checking $placed_file"

# routing layers
if { $::env(MAX_ROUTING_LAYER) != "M6" } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the slice routes on M1..M6"
}

# macros: bank 0 west in MY, bank 1 east in R0, each bank stacked, halo on the open sides
set halo [ord::microns_to_dbu $::env(SLICE_MACRO_HALO)]
set plan {
  u_xbuf/u_bank0_lo/u_macro west MY {}
  u_xbuf/u_bank0_hi/u_macro west MY u_xbuf/u_bank0_lo/u_macro
  u_xbuf/u_bank1_lo/u_macro east R0 {}
  u_xbuf/u_bank1_hi/u_macro east R0 u_xbuf/u_bank1_lo/u_macro
}
set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macro_count
  }
}
if { $macro_count != 4 } {
  fail "$macro_count macros, the plan has 4"
}
foreach {name side orient below} $plan {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    fail "macro $name missing"
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] != $orient } {
    fail "$name is [$inst getOrient], planned $orient"
  }
  if { $side == "west" && [$box xMin] != [$core xMin] } {
    fail "$name at x [um [$box xMin]], planned flush with the core west edge [um [$core xMin]]"
  }
  if { $side == "east" && [$box xMax] != [$core xMax] } {
    fail "$name ends at x [um [$box xMax]], planned flush with the core east edge [um [$core xMax]]"
  }
  if { $below != "" } {
    set lower [[$block findInst $below] getBBox]
    # the planned gap keeps the upper macro's lowest pin clear of the lower macro's blockage
    set gap [ord::microns_to_dbu $::env(SLICE_MACRO_GAP)]
    if { [$box yMin] != [$lower yMax] + $gap || [$box xMin] != [$lower xMin] } {
      fail "$name is not stacked on $below with a gap of $::env(SLICE_MACRO_GAP) um"
    }
  }
  set inst_halo [$inst getHalo]
  if { $inst_halo == "NULL" || [$inst_halo xMin] < $halo || [$inst_halo yMin] < $halo
       || [$inst_halo xMax] < $halo || [$inst_halo yMax] < $halo } {
    fail "$name has no halo of $::env(SLICE_MACRO_HALO) um"
  }
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [lindex $keep_out 2] && [$row_box xMax] > [lindex $keep_out 0]
         && [$row_box yMin] < [lindex $keep_out 3] && [$row_box yMax] > [lindex $keep_out 1] } {
      fail "row [$row getName] reaches into the halo of $name"
      break
    }
  }
}

# pin sides
proc pin_box { bterm } {
  set pin [lindex [$bterm getBPins] 0]
  if { $pin == "" } {
    return {}
  }
  set box [lindex [$pin getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_reach [ord::microns_to_dbu 50.0]
set return_heights [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set box [pin_box $bterm]
  if { $box == {} } {
    fail "port $name has no pin"
    continue
  }
  lassign $box x0 y0 x1 y1 layer
  set on_west [expr {$x0 == [$die xMin]}]
  set on_east [expr {$x1 == [$die xMax]}]
  set on_south [expr {$y0 == [$die yMin]}]
  set on_north [expr {$y1 == [$die yMax]}]
  if { [regexp {^l2r_(in|out)\[([0-9]+)\]$} $name -> direction bit] } {
    if { $layer != "M6" } {
      fail "$name on $layer, planned on M6"
    }
    if { ($direction == "in" && !$on_west) || ($direction == "out" && !$on_east) } {
      fail "$name not on the [expr {$direction == "in" ? "west" : "east"} ] edge"
    }
    dict lappend return_heights $bit [expr {$y0 + $y1}]
  } elseif { [string match clin_* $name] || [string match clout_* $name] } {
    if { !$on_south } {
      fail "$name not on the south edge"
    }
  } else {
    if { !$on_north } {
      fail "$name not on the north edge"
    } elseif { abs(($x0 + $x1) / 2 - $centre) > $spine_reach } {
      fail "$name more than 50 um from the centre of the north edge"
    }
    if { $name == "clk" && abs(($x0 + $x1) / 2 - $centre) > [ord::microns_to_dbu 1.0] } {
      fail "clk not at the centre of the north edge"
    }
  }
}
dict for {bit heights} $return_heights {
  if { [llength $heights] != 2 || [lindex $heights 0] != [lindex $heights 1] } {
    fail "l2r_in\[$bit\] and l2r_out\[$bit\] not at one height"
  }
}

# scan chains, followed through any buffers that repair put on them
proc chain_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
      lappend loads $inst
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set output [[$inst getFirstOutput] getNet]
      if { $output != "NULL" } {
        lappend loads {*}[chain_loads $output]
      }
    }
  }
  return $loads
}

proc chain_end { net port } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $port } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      set output [[$inst getFirstOutput] getNet]
      if { $output != "NULL" && [chain_end $output $port] } {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
    set chain_of([$inst getName]) {}
  }
}
set chained 0
for { set chain 0 } { $chain < 4 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set length 0
  set last ""
  while { $net != "NULL" } {
    if { [chain_end $net "scan_out\[$chain\]"] } {
      break
    }
    set loads [chain_loads $net]
    if { [llength $loads] != 1 } {
      fail "chain $chain breaks after $length flops ([llength $loads] scan inputs follow)"
      break
    }
    set last [lindex $loads 0]
    lappend chain_of([$last getName]) $chain
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if { $net == "NULL" } {
    fail "chain $chain ends without reaching scan_out\[$chain\]"
  }
  if { $last != "" && [string match *stage1_q* [$last getName]] } {
    fail "chain $chain ends on synchronizer stage [$last getName]"
  }
  puts "chain $chain: $length flops"
  incr chained $length
}
set misplaced 0
foreach {name chains} [array get chain_of] {
  if { [llength $chains] != 1 } {
    incr misplaced
    if { $misplaced <= 5 } {
      fail "scan flop $name on [llength $chains] chains"
    }
  }
}
puts "scan: $scan_flops scan flops, $chained on chains, $misplaced not on exactly one chain"
if { $misplaced > 5 } {
  fail "[expr {$misplaced - 5}] more scan flops not on exactly one chain"
}

if { $failures > 0 } {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
