source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(TWR_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# parasitics
# Sign-off's own SPEF of this database when it is given, else an extraction with the platform's
# rules, read for each corner on its own (one read for both left fast-corner hold 6 ps off).
proc twr_read_parasitics { } {
  if { $::env(ECO_SPEF_DIR) ne "" } {
    read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
    return
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_eco_extracted.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc twr_worst_slack { delay scene } {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

proc twr_eco_report { label } {
  set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  set setup_ends [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup %.1f ps (%d endpoints below 0), hold %.1f ps at SS and %.1f ps at FF (%d endpoints below 0), %d slew and %d capacitance violations" \
    $label [twr_worst_slack max slow] $setup_ends [twr_worst_slack min slow] \
    [twr_worst_slack min fast] $hold_ends $slews $caps]
  return [expr { $hold_ends + $slews + $caps }]
}

twr_read_parasitics
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 5 -digits 1 -format end
set open [twr_eco_report "before"]

# routing violations that the route stage left, as its report lists them
set drc_open 0
if { [file exists $::env(ECO_DRC_REPORT)] } {
  set report [open $::env(ECO_DRC_REPORT)]
  set drc_open [regexp -all {violation type} [read $report]]
  close $report
}
puts "eco: $drc_open routing violations left by the route stage"
if { $open + $drc_open == 0 } {
  puts "eco: nothing to repair, the database is written unchanged"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# cells and nets as routed
set before_master [dict create]
set before_location [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_location [$inst getName] [$inst getLocation]
}
proc twr_net_pins { net } {
  set pins {}
  foreach it [$net getITerms] {
    lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]"
  }
  foreach bt [$net getBTerms] {
    lappend pins [$bt getName]
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before_pins [$net getName] [twr_net_pins $net]
  }
}

# repairs
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
  -max_buffer_percent 10 -verbose

# Hold misses that repair_timing leaves (RSZ-0064) get a buffer of their own in front of the
# endpoint, sized by trial against the fast corner.
set leftover [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max -0.5]
set patched 0
foreach path $leftover {
  set pin [get_full_name [get_property $path endpoint]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
    -buffer_name eco_hold -net_name eco_hold
  incr patched
}
puts "eco: $patched hold endpoints patched by hand"

# placement: only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net whose pins changed or moved loses its wires and is routed again
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before_location $name] || [dict get $before_location $name] ne [$inst getLocation]
       || [dict get $before_master $name] ne [[$inst getMaster] getName] } {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set changed [expr { ![dict exists $before_pins [$net getName]]
    || [dict get $before_pins [$net getName]] ne [twr_net_pins $net] }]
  foreach it [$net getITerms] {
    if { [dict exists $moved [[$it getInst] getName]] } {
      set changed 1
    }
  }
  if { $changed && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# The router recomputes access for the cells beside a new one, and an old wire there can then end
# where no access point is left (DRT-1231, on nets the ECO never touched), so the nets of every
# cell in the same or an adjacent row and within a micron of a changed cell are routed again too.
set rows [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [expr { [$box yMin] / $row_height }] $inst
}
set reach [ord::microns_to_dbu 1.0]
set neighbours [dict create]
foreach name [dict keys $moved] {
  set box [[$block findInst $name] getBBox]
  set row [expr { [$box yMin] / $row_height }]
  foreach near_row [list [expr { $row - 1 }] $row [expr { $row + 1 }]] {
    if { ![dict exists $rows $near_row] } {
      continue
    }
    foreach inst [dict get $rows $near_row] {
      set near [$inst getBBox]
      if { [$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach } {
        dict set neighbours [$inst getName] 1
      }
    }
  }
}
foreach name [dict keys $neighbours] {
  foreach it [[$block findInst $name] getITerms] {
    set net [$it getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: [dict size $moved] cells new, resized or moved, [dict size $neighbours] cells beside them, $rerouted nets to route again"
# The routed nets around the patch count with their real wires, so the patch's global routes can
# find every cell near their mouth taken; detailed routing settles those.
global_route -end_incremental -allow_congestion
# should a pin still lose its access, its net is routed again from scratch and the router rerun
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 \
                   -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) } message] } {
    break
  }
  set text [read [set handle [open $log]]]
  close $handle
  if { $attempt == 3 || ![regexp {.*DRT-1231\] Pin (\S+) does not have access point} $text all pin] } {
    error $message
  }
  global_route -start_incremental
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $pin had no access point, [$net getName] routed again"
  global_route -end_incremental -allow_congestion
}
filler_placement $::env(FILL_CELLS)
global_connect

twr_read_parasitics
twr_eco_report "after"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
