# One corner of the threshold-swap ECO on the routed slice. Cells change flavour only, so their
# footprint and pins, and with them every wire and the extracted parasitics, stay as they are.
# Timing is read as sign-off reads it: one corner a session, the mode's own SDC, and the SPEF that
# sign-off extracted from the same database.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_SOURCE)
# the slowest flavour is not in the flow's libraries
foreach lef $::env(ECO_EXTRA_LEFS) {
  read_lef -library $lef
}

# swaps of earlier sessions
source [file join [file dirname [info script]] vt_swaps.tcl]
set swaps [dict create]
if { [file exists $::env(ECO_SWAPS)] } {
  set swaps [twr_apply_swaps $::env(ECO_SWAPS)]
}
puts "vt eco: [dict size $swaps] swaps of earlier sessions applied"

proc twr_read_spef { } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
  read_spef $::env(ECO_SPEF)
  sta::set_path_divider /
}
twr_read_spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $::env(ECO_CORNER)
set ::env(SIGNOFF_MODE) func
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# a load set after the SPEF is timed wrongly until the SPEF is read again
twr_read_spef

# the worst slack over every path group (a path a group: the top has clk, pclk and its max-delay bounds)
proc twr_slack { delay } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 0.0
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc twr_flavour { master flavour } {
  regsub {_75t_(SL|L|R)$} $master "_75t_$flavour" name
  return $name
}

proc twr_swap { inst master } {
  set lib_cell [get_lib_cells -quiet */$master]
  if { [llength $lib_cell] == 0 } {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex $lib_cell 0]
  dict set ::swaps [$inst getName] $master
  incr ::swapped
  return 1
}

proc twr_path_insts { path } {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [lsearch -exact $insts $inst] < 0 } {
      lappend insts $inst
    }
  }
  return $insts
}

set ::margin $::env(ECO_MARGIN)
set ::swapped 0
puts [format "vt eco %s before: setup %.1f ps, hold %.1f ps" $::env(ECO_CORNER) [twr_slack max] [twr_slack min]]

# rounds of repair: each failing path gets the action, until none fails or nothing changes
proc twr_repair_rounds { delay rounds action } {
  for { set round 1 } { $round <= $rounds } { incr round } {
    set paths [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $::margin]
    if { [llength $paths] == 0 } {
      return
    }
    set changed 0
    foreach path $paths {
      incr changed [$action $path]
    }
    puts [format "vt eco %s round %d: %d paths, %d cells swapped, %s %.1f ps" $::env(ECO_ACTION) $round \
      [llength $paths] $changed $::env(ECO_ACTION) [twr_slack $delay]]
    if { $changed == 0 } {
      return
    }
  }
}

# setup: logic cells of the path to the fastest flavour
proc twr_speed_up { path } {
  set changed 0
  foreach inst [lrange [twr_path_insts $path] 1 end] {
    set master [[$inst getMaster] getName]
    if { [string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master] } {
      continue
    }
    if { [string match *_75t_SL $master] } {
      continue
    }
    set target [twr_flavour $master [expr { [string match *_75t_R $master] ? "L" : "SL" }]]
    incr changed [twr_swap $inst $target]
  }
  return $changed
}

# hold: logic cells of the path one flavour slower, or the launching register where the path has
# no logic cell (a scan hop)
proc twr_slow_down { path } {
  set insts [twr_path_insts $path]
  set slowed 0
  foreach inst [lrange $insts 1 end-1] {
    set master [[$inst getMaster] getName]
    if { [string match *_75t_R $master] } {
      continue
    }
    set target [twr_flavour $master [expr { [string match *_75t_SL $master] ? "L" : "R" }]]
    incr slowed [twr_swap $inst $target]
  }
  if { $slowed == 0 } {
    set launch [lindex $insts 0]
    set master [[$launch getMaster] getName]
    if { [string match SDF* $master] && ![string match *_75t_R $master] } {
      set slowed [twr_swap $launch [twr_flavour $master R]]
    }
  }
  return $slowed
}

if { $::env(ECO_ACTION) eq "setup" } {
  twr_repair_rounds max 6 twr_speed_up
}
if { $::env(ECO_ACTION) eq "hold" } {
  twr_repair_rounds min 4 twr_slow_down
}

puts [format "vt eco %s after: setup %.1f ps, hold %.1f ps, %d cells swapped in this session" \
  $::env(ECO_CORNER) [twr_slack max] [twr_slack min] $::swapped]
set handle [open $::env(ECO_SWAPS) w]
dict for {name master} $swaps {
  puts $handle [list $name $master]
}
close $handle
