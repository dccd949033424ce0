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
set block [ord::get_db_block]
set db [ord::get_db]

# swaps of earlier sessions
set swaps [dict create]
if { [file exists $::env(ECO_SWAPS)] } {
  set handle [open $::env(ECO_SWAPS)]
  foreach line [split [read $handle] \n] {
    if { [llength $line] == 2 } {
      dict set swaps [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle
}
dict for {name master} $swaps {
  [$block findInst $name] swapMaster [$db findMaster $master]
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

proc twr_slack { delay } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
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

set margin $::env(ECO_MARGIN)
set ::swapped 0
puts [format "vt eco %s before: setup %.1f ps, hold %.1f ps" $::env(ECO_CORNER) [twr_slack max] [twr_slack min]]

# setup: logic cells of each failing path to the fastest flavour
if { $::env(ECO_ACTION) eq "setup" } {
  for { set round 1 } { $round <= 6 } { incr round } {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin]
    if { [llength $paths] == 0 } {
      break
    }
    set changed 0
    foreach path $paths {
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
    }
    puts [format "vt eco setup round %d: %d paths, %d cells swapped, setup %.1f ps" $round \
      [llength $paths] $changed [twr_slack max]]
    if { $changed == 0 } {
      break
    }
  }
}

# hold: logic cells of each failing path one flavour slower, or the launching register where the
# path has no logic cell (a scan hop)
if { $::env(ECO_ACTION) eq "hold" } {
  for { set round 1 } { $round <= 4 } { incr round } {
    set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin]
    if { [llength $paths] == 0 } {
      break
    }
    set changed 0
    foreach path $paths {
      set insts [twr_path_insts $path]
      set logic [lrange $insts 1 end-1]
      set slowed 0
      foreach inst $logic {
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
      incr changed $slowed
    }
    puts [format "vt eco hold round %d: %d paths, %d cells swapped, hold %.1f ps" $round \
      [llength $paths] $changed [twr_slack min]]
    if { $changed == 0 } {
      break
    }
  }
}

puts [format "vt eco %s after: setup %.1f ps, hold %.1f ps, %d cells swapped in this session" \
  $::env(ECO_CORNER) [twr_slack max] [twr_slack min] $::swapped]
set handle [open $::env(ECO_SWAPS) w]
dict for {name master} $swaps {
  puts $handle [list $name $master]
}
close $handle
