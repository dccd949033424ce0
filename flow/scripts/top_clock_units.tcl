# Procedures shared by the top's clock balance after the tree (top_clock_balance.tcl) and on the
# global routes (top_grt_clock_balance.tcl). Each caller defines twr_update_timing, which sets the
# parasitics that the balance is measured with, and may define twr_before_changes, which each trim
# round calls after its measurement and ahead of its changes.
if { [llength [info commands ::twr_before_changes]] == 0 } {
  proc ::twr_before_changes { } { }
}

set ::twr_pads 0

# arrival of a rising clock edge at a pin in ps for each corner, midway between early and late as
# sign-off takes it
proc twr_arrival { pin { clock_name clk } } {
  set times [dict create]
  set at [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if { [dict exists $at $clock_name] } {
    dict for {corner seconds} [dict get $at $clock_name] {
      dict set times $corner [sta::time_sta_ui $seconds]
    }
  }
  return $times
}

proc twr_mean_at { pins { clock_name clk } } {
  set sums [dict create]
  foreach pin $pins {
    dict for {corner time} [twr_arrival $pin $clock_name] {
      if { [dict exists $sums $corner] } {
        set time [expr { $time + [dict get $sums $corner] }]
      }
      dict set sums $corner $time
    }
  }
  return [dict map {corner sum} $sums { expr { $sum / [llength $pins] } }]
}

# register clock pins below a net, through clock buffers and, unless told not to, clock gates
proc twr_registers_below { net { through_gates 1 } } {
  set registers {}
  set todo [list $net]
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        # the builder's dummy loads drive nothing
        set next [[$inst findITerm Y] getNet]
        if { $next ne "NULL" } {
          lappend todo $next
        }
      } elseif { [string match ICG* $master] } {
        if { $through_gates } {
          lappend todo [[$inst findITerm GCLK] getNet]
        }
      } elseif { [string match *DF* $master] } {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

# one delay buffer ahead of an input pin, named by a prefix and a global counter
proc twr_pad_input { iterm master { prefix clk_pad } { counter ::twr_pads } } {
  upvar #0 $counter count
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] ok x y
  set name $prefix$count
  incr count
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set net [$iterm getNet]
  [$pad findITerm A] connect $net
  set next [odb::dbNet_create $block ${name}_net]
  $next setSigType CLOCK
  [$pad findITerm Y] connect $next
  $iterm disconnect
  $iterm connect $next
  return $pad
}

# insertion delay of the slice at each corner, written with its views
proc twr_slice_insertion { } {
  set insertion [dict create]
  foreach corner {slow fast} offset $::env(TWR_SLICE_INSERTION_OFFSET) {
    set file $::env(SLICE_VIEWS)/twr_slice_${corner}_latency.txt
    if { ![file exists $file] } {
      error "slice insertion delay not found: $file"
    }
    # the views give the late arrival, and the slice derates every path by 5%
    set f [open $file]
    dict set insertion $corner [expr { [lindex [gets $f] 0] / 1.05 + $offset }]
    close $f
  }
  return $insertion
}

proc twr_measure { units slice_pins insertion } {
  twr_update_timing
  set pins [twr_mean_at $slice_pins]
  set target [dict map {corner time} $pins { expr { $time + [dict get $insertion $corner] } }]
  set means [dict create]
  set pclk_target [dict create slow -1e9]
  dict for {name unit} $units {
    set mean [twr_mean_at [dict get $unit registers] [dict get $unit clock]]
    dict set means $name $mean
    if { [dict get $unit clock] eq "pclk" && [dict get $mean slow] > [dict get $pclk_target slow] } {
      set pclk_target $mean
    }
  }
  set errors [dict create]
  dict for {name unit} $units {
    set centre [expr { [dict get $unit clock] eq "pclk" ? $pclk_target : $target }]
    dict set errors $name [dict map {corner time} [dict get $means $name] { expr { [dict get $centre $corner] - $time } }]
  }
  return [list $pins $target $errors]
}

# Liberty delays of each pad with a light load, ps at the slow and the fast corner. They only
# choose the change; every round measures again.
set ::twr_pad_delays {
  BUFx6f_ASAP7_75t_L {23.6 14.0}
  BUFx3_ASAP7_75t_L {26.7 15.5}
  BUFx2_ASAP7_75t_L {29.5 16.9}
  BUFx5_ASAP7_75t_L {31.0 19.2}
  BUFx8_ASAP7_75t_L {32.0 20.4}
  BUFx4_ASAP7_75t_L {35.0 21.8}
}

proc twr_unpad { pad } {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# the larger of the two corners' errors once a change of the given delays is made
proc twr_worse { errors delays } {
  lassign $errors slow fast
  lassign $delays slow_delay fast_delay
  return [expr { max(abs($slow - $slow_delay), abs($fast - $fast_delay)) }]
}

# The change to one pad chain that leaves the smaller error at the worse of the two corners, at
# least 1 ps better than no change: {add MASTER}, {remove PAD} (when removable), {swap PAD MASTER},
# or {} for none.
proc twr_best_change { error pads { removable 1 } } {
  set best_worse [expr { [twr_worse $error {0 0}] - 1.0 }]
  set best {}
  dict for {master delays} $::twr_pad_delays {
    set worse [twr_worse $error $delays]
    if { $worse < $best_worse } {
      set best_worse $worse
      set best [list add $master]
    }
  }
  foreach pad $pads {
    set now [dict get $::twr_pad_delays [[$pad getMaster] getName]]
    if { $removable } {
      set worse [twr_worse $error [list [expr { -[lindex $now 0] }] [expr { -[lindex $now 1] }]]]
      if { $worse < $best_worse } {
        set best_worse $worse
        set best [list remove $pad]
      }
    }
    dict for {master delays} $::twr_pad_delays {
      set change [list [expr { [lindex $delays 0] - [lindex $now 0] }] [expr { [lindex $delays 1] - [lindex $now 1] }]]
      set worse [twr_worse $error $change]
      if { $worse < $best_worse } {
        set best_worse $worse
        set best [list swap $pad $master]
      }
    }
  }
  return $best
}

# makes a change of twr_best_change on the chain ahead of a pin and returns the chain's new pads
proc twr_apply_change { best pin pads { prefix clk_pad } { counter ::twr_pads } } {
  switch [lindex $best 0] {
    add {
      lappend pads [twr_pad_input $pin [lindex $best 1] $prefix $counter]
    }
    remove {
      set pads [lsearch -all -inline -not -exact $pads [lindex $best 1]]
      twr_unpad [lindex $best 1]
    }
    swap {
      [lindex $best 1] swapMaster [[ord::get_db] findMaster [lindex $best 2]]
    }
  }
  return $pads
}

# Trims: each round adds, removes or resizes one pad of each unit, whichever leaves the smaller
# error at the worse of the two corners.
proc twr_trim_units { units_name slice_pins insertion rounds } {
  upvar 1 $units_name units
  for { set round 0 } { $round < $rounds } { incr round } {
    lassign [twr_measure $units $slice_pins $insertion] pins target errors
    twr_before_changes
    set changes 0
    dict for {name unit} $units {
      set best [twr_best_change [list [dict get $errors $name slow] [dict get $errors $name fast]] \
        [dict get $unit pads]]
      if { [llength $best] == 0 } {
        continue
      }
      incr changes
      dict set units $name pads [twr_apply_change $best [dict get $unit pin] [dict get $unit pads]]
    }
    puts "trim round $round: $changes units changed"
    if { $changes == 0 } {
      break
    }
  }
}

# the balance report: slice pins, each unit's error and the top registers' spread
proc twr_balance_report { units slice_pins insertion file } {
  lassign [twr_measure $units $slice_pins $insertion] pins target errors
  set report [open $file w]
  puts $report [format "slice pins: mean %.1f ps slow, %.1f ps fast; target %.1f ps slow, %.1f ps fast" \
    [dict get $pins slow] [dict get $pins fast] [dict get $target slow] [dict get $target fast]]
  foreach pin $slice_pins {
    set at [twr_arrival $pin]
    puts $report [format "  %-14s %7.1f %7.1f" $pin [dict get $at slow] [dict get $at fast]]
  }
  puts $report "units: registers, own pads, error (target - mean) at slow and fast, ps"
  dict for {name unit} $units {
    puts $report [format "  %-70s %4d %2d %7.1f %7.1f" $name [llength [dict get $unit registers]] \
      [llength [dict get $unit pads]] [dict get $errors $name slow] [dict get $errors $name fast]]
  }
  set registers {}
  dict for {name unit} $units {
    if { [dict get $unit clock] eq "clk" } {
      lappend registers {*}[dict get $unit registers]
    }
  }
  foreach corner {slow fast} {
    set times {}
    foreach pin $registers {
      lappend times [dict get [twr_arrival $pin] $corner]
    }
    set times [lsort -real $times]
    set centre [dict get $target $corner]
    puts $report [format "top clk registers at %s: %d, %.1f to %.1f ps, %+.1f to %+.1f ps from the target" $corner \
      [llength $times] [lindex $times 0] [lindex $times end] [expr { [lindex $times 0] - $centre }] \
      [expr { [lindex $times end] - $centre }]]
  }
  close $report
}
