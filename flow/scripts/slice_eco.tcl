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

# cells as routed
set before_master [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
}

# repairs
remove_fillers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent 10 -verbose

# Hold misses that repair_timing leaves (RSZ-0064) get a buffer of their own in front of the
# endpoint, sized by trial against the fast corner.
set leftover [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max -0.5]
set patched 0
foreach path $leftover {
  set pin [get_full_name [get_property $path endpoint]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
    -buffer_name eco_hold -net_name eco_hold_net
  incr patched
}
puts "eco: $patched hold endpoints patched by hand"

# placement: only new and resized cells move, each with a free site on both sides
set locked {}
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" } {
    lappend padded $name
  }
}
set_placement_padding -instances [get_cells $padded] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# routing again from global routes
# Detailed routing of the patch on the routed database ended its first pass with half a million
# violations in one band of the die, with and without the route stage's guides read back into
# the global router, so the patched database is routed again from the start, as the route stage
# routes it. The margins above cover the difference between the two routings.
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
source $::env(FLOW_SCRIPTS)/slice_pre_grt.tcl
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
filler_placement $::env(FILL_CELLS)
global_connect

# A net that shares its name with an instance is ambiguous in the SPEF name map, and sign-off then
# finds it without parasitics, so such nets take a suffix.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if { [dict exists $instance_names [$net getName]] } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances"

twr_read_parasitics
twr_eco_report "after"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
# the final stage takes its SDC from the route stage's name
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
