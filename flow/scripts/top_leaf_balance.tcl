# The builder's leaves below each register driver of the top brought together, ahead of the
# balance of the units to the target (top_clock_balance.tcl).
#
# The builder centres its tree on the leaf driver, which stands at its cluster's centroid. In the
# centre cluster the allocator's registers crowd along the top and bottom edges of its box, the
# centroid lies near the top edge, and the builder's branches to the bottom edge carry about 55 um
# more wire than those to the top: the allocator's grant loop was clocked 81 ps apart at run 11's
# global route and 64 to 71 ps apart in a tree built on its placement, and further apart still when
# the allocator or only its loop registers had a driver of their own (run record Top closure, run
# 12). Here every builder buffer that drives registers (a leaf) is padded at its input until its
# registers' mean arrival comes within a pad's step of the latest leaf of the same tree, at both
# corners.

set block [ord::get_db_block]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

proc twr_update_timing { } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

source $::env(FLOW_SCRIPTS)/top_clock_units.tcl

set ::twr_leaf_pads 0

# builder buffers below a net whose output reaches a register directly
proc twr_leaf_buffers { net } {
  set leaves {}
  set todo [list $net]
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if { $next eq "NULL" } {
        continue
      }
      set registers 0
      foreach load [$next getITerms] {
        if { [$load isInputSignal] && [string match *DF* [[[$load getInst] getMaster] getName]] } {
          incr registers
        }
      }
      if { $registers > 0 } {
        lappend leaves $inst
      } else {
        lappend todo $next
      }
    }
  }
  return $leaves
}

# trees: each register driver of the top (clk_leafN) and its builder leaves
set trees [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^clk_leaf\d+$} [$inst getName]] } {
    continue
  }
  set leaves [dict create]
  foreach leaf [twr_leaf_buffers [[$inst findITerm Y] getNet]] {
    dict set leaves [$leaf getName] [dict create pin [$leaf findITerm A] pads {} \
      registers [twr_registers_below [[$leaf findITerm Y] getNet] 0]]
  }
  if { [dict size $leaves] > 1 } {
    dict set trees [$inst getName] $leaves
  }
}

# Each tree's target is its latest leaf before any pad, so that the target does not rise with the
# pads that overshoot it.
set ::twr_leaf_targets [dict create]
proc twr_leaf_errors { trees } {
  twr_update_timing
  set errors [dict create]
  dict for {tree leaves} $trees {
    set means [dict create]
    set latest ""
    dict for {name leaf} $leaves {
      set mean [twr_mean_at [dict get $leaf registers]]
      dict set means $name $mean
      if { $latest eq "" || [dict get $mean slow] > [dict get $latest slow] } {
        set latest $mean
      }
    }
    if { ![dict exists $::twr_leaf_targets $tree] } {
      dict set ::twr_leaf_targets $tree $latest
    }
    set latest [dict get $::twr_leaf_targets $tree]
    dict for {name mean} $means {
      dict set errors $tree $name [list [expr { [dict get $latest slow] - [dict get $mean slow] }] \
        [expr { [dict get $latest fast] - [dict get $mean fast] }]]
    }
  }
  return $errors
}

# latest leaf less earliest at SS
proc twr_leaf_spread { errors tree } {
  set times {}
  dict for {name error} [dict get $errors $tree] {
    lappend times [lindex $error 0]
  }
  set times [lsort -real $times]
  return [expr { [lindex $times end] - [lindex $times 0] }]
}

set errors [twr_leaf_errors $trees]
set before [dict create]
dict for {tree leaves} $trees {
  dict set before $tree [twr_leaf_spread $errors $tree]
}

# Each round adds, removes or resizes one pad of each leaf, whichever leaves the smaller error at
# the worse of the two corners, as the units' trims do.
for { set round 0 } { $round < 6 } { incr round } {
  if { $round > 0 } {
    set errors [twr_leaf_errors $trees]
  }
  set changes 0
  dict for {tree leaves} $trees {
    dict for {name leaf} $leaves {
      set best [twr_best_change [dict get $errors $tree $name] [dict get $leaf pads]]
      if { [llength $best] == 0 } {
        continue
      }
      incr changes
      dict set trees $tree $name pads [twr_apply_change $best [dict get $leaf pin] [dict get $leaf pads] \
        clk_leafpad ::twr_leaf_pads]
    }
  }
  puts "leaf balance round $round: $changes leaves changed"
  if { $changes == 0 } {
    break
  }
}

set errors [twr_leaf_errors $trees]
set report [open $::env(REPORTS_DIR)/clock_leaf_balance.txt w]
puts $report "builder leaves below each register driver: leaves, pads, latest leaf less earliest at SS before and after, ps"
dict for {tree leaves} $trees {
  set pads 0
  dict for {name leaf} $leaves {
    incr pads [llength [dict get $leaf pads]]
  }
  set line [format "%-12s %3d leaves %4d pads %7.1f -> %7.1f" $tree [dict size $leaves] $pads \
    [dict get $before $tree] [twr_leaf_spread $errors $tree]]
  puts $report $line
  puts "leaf balance: $line"
}
close $report
