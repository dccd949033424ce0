# The top's clock balance again on the global routes, ahead of repair there. The tree's balance
# (top_clock_balance.tcl) is measured with placement estimates and the clock wires at M5's
# resistance. On run 7's global routes the slice pins came 25 ps later than that estimate and every
# leaf cluster of the top 19 to 50 ps later still, so the top's registers stood up to 113 ps after
# their target at SS (run record Top closure). Here each unit's own pads are trimmed
# again, measured on the global routes, and the report goes to clock_balance_grt.txt.
set block [ord::get_db_block]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# Each round's changes stand between global_route -start_incremental and -end_incremental, so that
# the router routes the nets that they make or change before the next measurement. (That alone did
# not keep the repair after this from stopping with EST-0104; see the end of this script.)
set ::twr_grt_incremental 0
proc twr_update_timing { } {
  if { $::twr_grt_incremental } {
    global_route -end_incremental
    set ::twr_grt_incremental 0
  }
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}
proc twr_before_changes { } {
  global_route -start_incremental
  set ::twr_grt_incremental 1
}

source $::env(FLOW_SCRIPTS)/top_clock_units.tcl

# new pads are numbered after the tree's
foreach inst [$block getInsts] {
  if { [regexp {^clk_pad(\d+)$} [$inst getName] -> number] && $number >= $::twr_pads } {
    set ::twr_pads [expr { $number + 1 }]
  }
}

set insertion [twr_slice_insertion]
set slice_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "twr_slice" } {
    lappend slice_pins [$inst getName]/clk
  }
}
if { [llength $slice_pins] != 8 } {
  error "expected eight slice clock pins, found [llength $slice_pins]"
}

# The taps first. On run 12's global routes the slice pins of the west taps arrived 418 to 428 ps
# and those of the east taps 370 to 380 ps at SS, where the tree's estimate had all eight at 287 to
# 288 ps, and the units' one target then left the west columns 25 ps early and the east ones 25 ps
# late against their own slices. Each tap is padded at its input until its slice pins come within a
# pad's step of the latest tap's, as the units are trimmed below.
set taps [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^clk_tap\d+$} [$inst getName]] } {
    continue
  }
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "twr_slice" } {
      lappend pins [[$iterm getInst] getName]/clk
    }
  }
  if { [llength $pins] == 0 } {
    error "tap [$inst getName] drives no slice"
  }
  dict set taps [$inst getName] [dict create pin [$inst findITerm A] pins $pins pads {}]
}
if { [dict size $taps] != 4 } {
  error "expected four clock taps, found [dict size $taps]"
}
proc twr_tap_errors { taps } {
  twr_update_timing
  set means [dict create]
  set latest ""
  dict for {name tap} $taps {
    set mean [twr_mean_at [dict get $tap pins]]
    dict set means $name $mean
    if { $latest eq "" || [dict get $mean slow] > [dict get $latest slow] } {
      set latest $mean
    }
  }
  return [dict map {name mean} $means {
    list [expr { [dict get $latest slow] - [dict get $mean slow] }] [expr { [dict get $latest fast] - [dict get $mean fast] }]
  }]
}
for { set round 0 } { $round < 4 } { incr round } {
  set errors [twr_tap_errors $taps]
  twr_before_changes
  set changes 0
  dict for {name tap} $taps {
    set error [dict get $errors $name]
    puts [format "tap balance round %d: %s %.1f ps slow, %.1f ps fast before the latest tap" $round $name {*}$error]
    # a tap's pads only grow or change size: the latest tap is the target
    set best [twr_best_change $error [dict get $tap pads] 0]
    if { [llength $best] == 0 } {
      continue
    }
    incr changes
    dict set taps $name pads [twr_apply_change $best [dict get $tap pin] [dict get $tap pads]]
  }
  if { $changes == 0 } {
    break
  }
}
dict for {name error} [twr_tap_errors $taps] {
  puts [format "tap balance: %s %d pads, %.1f ps slow, %.1f ps fast before the latest tap" $name \
    [llength [dict get $taps $name pads]] {*}$error]
}

# a unit's own pads: the chain of balance pads (clk_padN) that drives its clock pin
proc twr_own_pads { iterm } {
  set pads {}
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^clk_pad\d+$} [$inst getName]] } {
      break
    }
    set pads [linsert $pads 0 $inst]
    set iterm [$inst findITerm A]
  }
  return $pads
}

# gates below a net, through balance pads
proc twr_gates_below { net } {
  set gates {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    } elseif { [regexp {^clk_pad\d+$} [$inst getName]] } {
      lappend gates {*}[twr_gates_below [[$inst findITerm Y] getNet]]
    }
  }
  return $gates
}

# units as the tree's balance made them: each leaf driver and each clock gate on clk, and the leaf
# driver and the gates of pclk, each with the pads that it has of its own
set units [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^clk_leaf\d+$} $name] || $name eq "pclk_leaf" } {
    set pin [$inst findITerm A]
    dict set units $name [dict create pin $pin column "" pads [twr_own_pads $pin] \
      clock [expr { $name eq "pclk_leaf" ? "pclk" : "clk" }] \
      registers [twr_registers_below [[$inst findITerm Y] getNet]]]
  } elseif { [regexp {^clk_gate\d+$} $name] } {
    foreach gate [twr_gates_below [[$inst findITerm Y] getNet]] {
      set pin [$gate findITerm CLK]
      dict set units [$gate getName] [dict create pin $pin column "" pads [twr_own_pads $pin] clock clk \
        registers [twr_registers_below [[$gate findITerm GCLK] getNet]]]
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && ![dict exists $units [$inst getName]] } {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if { [llength $clocks] && [get_name [lindex $clocks 0]] eq "pclk" } {
      set pin [$inst findITerm CLK]
      dict set units [$inst getName] [dict create pin $pin column "" pads [twr_own_pads $pin] clock pclk \
        registers [twr_registers_below [[$inst findITerm GCLK] getNet]]]
    }
  }
}
set registers 0
dict for {name unit} $units {
  incr registers [llength [dict get $unit registers]]
}
puts "clock balance on the global routes: [dict size $units] units, $registers registers"

twr_balance_report $units $slice_pins $insertion $::env(REPORTS_DIR)/clock_balance_grt_before.txt
twr_trim_units units $slice_pins $insertion 12
twr_balance_report $units $slice_pins $insertion $::env(REPORTS_DIR)/clock_balance_grt.txt
foreach file {clock_balance_grt_before.txt clock_balance_grt.txt} {
  set f [open $::env(REPORTS_DIR)/$file]
  foreach line [split [read $f] "\n"] {
    if { [string match "slice pins:*" $line] || [string match "top clk registers*" $line] } {
      puts "$file: $line"
    }
  }
  close $f
}

# After these edits repair_design stopped with EST-0104 (inconsistent parasitics state), with and
# without the incremental routing around them; in a scratch session on run 7's global routes one
# added and one removed pad reproduced it, and an estimate from placement ahead of the estimate from
# the global routes cleared it. The repair that follows then starts from the global routes.
estimate_parasitics -placement
estimate_parasitics -global_routing
