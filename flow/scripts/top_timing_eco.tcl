# Timing ECO on the routed top, after its threshold-swap ECO: the last setup, hold and slew misses
# that a flavour swap cannot reach are repaired with new and resized cells, and only the nets that
# touch them are routed again. Both corners are loaded, each with sign-off's own SPEF of the
# database read for it alone. The session follows the incremental round: fillers out, global
# routing opened incrementally, the repairs, placement of the new and resized cells with every other
# cell locked, the touched nets' wires removed, global routing closed, detailed routing, fillers and
# supply connections back.
#
# Settings: ECO_SOURCE (routed database), ECO_SPEF_DIR (folder with SS.spef and FF.spef of it),
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN and ECO_SLEW_MARGIN (repair margins; ps and %),
# ECO_ROUTE_ITERATIONS (detailed routing passes at most).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/top_layer_rc.tcl
set ::clock_tree_built 1
source $::env(TWR_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef

# worst slack over every path group (one path a group: clk, pclk and the max-delay bounds)
proc twr_worst { delay scene } {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 0.0
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc twr_report { label } {
  set setup_ends [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts [format "timing eco %s: setup %.1f ps at SS (%d endpoints below 0), hold %.1f ps at FF and %.1f ps at SS (%d endpoints below 0), %d slew and %d capacitance violations" \
    $label [twr_worst max slow] $setup_ends [twr_worst min fast] [twr_worst min slow] $hold_ends \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_checks -path_delay max -group_path_count 3 -digits 1 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -digits 1 -format end -scenes fast
report_check_types -max_slew -violators
twr_report "before"

# cells and places as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 2 -verbose

# Hold misses that repair_timing leaves (RSZ-0064) get a delay cell of their own in front of the
# endpoint.
set patched 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max 0 -scenes fast] {
  set pin [get_pins -quiet [get_full_name [get_property $path endpoint]]]
  if { [llength $pin] == 0 } {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold \
    -net_name eco_hold_net
  incr patched
}
puts "timing eco: $patched hold endpoints patched by hand"

# placement: only new and resized cells move
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif { ![[$inst getMaster] isBlock] } {
    lappend changed $inst
  }
}
puts "timing eco: [llength $changed] new or resized cells"
# a free site on both sides of each, so that the router finds access to its pins and to its
# neighbours' (without it, on run 8, a flop's scan enable beside a new hold buffer had none, DRT-1231)
set_placement_padding -instances [get_cells [lmap inst $changed { $inst getName }]] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell go, and those of the cells that abut one in its
# row too (run 8: the router stopped 16 minutes in with DRT-1231, no access point, at the scan
# enable pin of a flop beside a new hold buffer, on a net that had kept its wires). Only these nets
# are routed again.
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] \
    [$inst getLocation]] } {
    continue
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# cells by row, so that a changed cell looks only at its own row
set reach [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
set rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set touched [dict create]
set neighbours 0
proc twr_touch { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set ::touched [$net getName] $net
    }
  }
}
foreach item $changed_boxes {
  lassign $item name x0 y0 x1 y1
  twr_touch [$block findInst $name]
  if { ![dict exists $rows $y0] } {
    continue
  }
  foreach other [dict get $rows $y0] {
    set box [$other getBBox]
    if { [$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach && [$other getName] ne $name } {
      twr_touch $other
      incr neighbours
    }
  }
}
proc twr_destroy { nets } {
  set count 0
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set destroyed [twr_destroy [dict values $touched]]
puts "timing eco: [llength $changed_boxes] new, resized or moved cells, $neighbours abutting cells, [dict size $touched] nets touched, $destroyed routed wires removed"
global_route -end_incremental -verbose

# A pin that the router still finds without an access point has its instance's nets routed again,
# at most three times.
for { set attempt 1 } { 1 } { incr attempt } {
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_timing_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) } message]
  if { !$failed } {
    break
  }
  set log [open $::env(LOG_DIR)/6_0_timing_eco.log]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if { $attempt > 3 || [llength $pins] == 0 } {
    error "timing eco: detailed routing failed: $message"
  }
  set pin_name [lindex $pins end]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if { $inst eq "NULL" } {
    error "timing eco: detailed routing failed at $pin_name, an instance not found"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend nets [$iterm getNet]
    }
  }
  puts "timing eco: attempt $attempt stopped at $pin_name (DRT-1231); [twr_destroy $nets] more wires removed"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_timing_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

set drc [open $::env(REPORTS_DIR)/6_timing_eco_drc.rpt]
set markers [regexp -all {violation type} [read $drc]]
close $drc
puts "timing eco: $markers routing violations after detailed routing"

# sign-off's SPEF for the untouched nets, the repair's own estimate for the touched ones; the final
# stage extracts the whole database again
twr_report "after"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
