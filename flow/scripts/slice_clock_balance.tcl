# The tree builder gives the clock gates a tree of their own and balances it against the register
# tree only coarsely, so the gated registers spread about 40 ps around the ungated ones at SS.
# Each branch that arrives early is delayed here until every register lies near one target: a
# gated branch by a buffer in front of its gate, an ungated leaf by a buffer on the leaf net.
source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set balance_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set balance_tolerance $::env(SLICE_CLOCK_BALANCE_TOLERANCE)
set ::twr_clock_balance_slew 40.0

proc twr_driver { net } {
  foreach it [$net getITerms] {
    if { [$it isOutputSignal] } {
      return $it
    }
  }
  return ""
}

# the clock gate above a register, or its own leaf net when only buffers lie between
proc twr_branch_of { clock_iterm } {
  set leaf [$clock_iterm getNet]
  set net $leaf
  while { 1 } {
    set driver [twr_driver $net]
    if { $driver eq "" } {
      return [list leaf $leaf]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [list gate $inst]
    }
    if { ![string match BUF* $master] } {
      return [list leaf $leaf]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# branches and their register clock pins
set ::twr_clock_branches [dict create]
foreach pin [twr_register_clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  lassign [twr_branch_of [$inst findITerm CLK]] kind object
  dict lappend ::twr_clock_branches [list $kind [$object getName]] $pin
}

proc twr_branch_mean { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc twr_arrival_report { label } {
  set arrivals {}
  foreach pin [twr_register_clock_pins] {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach a $arrivals {
    set sum [expr { $sum + $a }]
  }
  set mean [expr { $sum / [llength $arrivals] }]
  puts [format "clock balance %s: %d registers, mean %.1f, min %.1f, max %.1f, worst %.1f from the mean" \
    $label [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end] \
    [expr { max($mean - [lindex $arrivals 0], [lindex $arrivals end] - $mean) }]]
}

twr_arrival_report "after the tree"

# target: the latest branch, less the tolerance
set means [dict create]
dict for {branch pins} $::twr_clock_branches {
  dict set means $branch [twr_branch_mean $pins]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
set target [expr { $latest - $balance_tolerance }]
puts [format "clock balance: %d branches, latest %.1f ps, target %.1f ps" [dict size $::twr_clock_branches] $latest $target]

# The size of a buffer that brings its branch nearest the target. A size that lets the slew at
# the branch's clock pins pass the limit is skipped, because sign-off holds clock pins to 60 ps.
proc twr_size_balance_buffer { buffer branch target cells } {
  set pins [dict get $::twr_clock_branches $branch]
  set nets [list [get_nets -of_objects [get_pins "[$buffer getName]/A"]] \
    [get_nets -of_objects [get_pins "[$buffer getName]/Y"]]]
  set original [[$buffer getMaster] getName]
  set best $original
  set best_error 1e9
  foreach cell $cells {
    replace_cell [get_cells [$buffer getName]] $cell
    foreach net $nets {
      est::estimate_parasitic_net $net
    }
    set slew 0.0
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
      set slew [expr { max($slew, [get_property $pin slew_max]) }]
    }
    if { $cell ne $original && $slew > $::twr_clock_balance_slew } {
      continue
    }
    set error [expr { [twr_branch_mean $pins] - $target }]
    if { abs($error) < abs($best_error) } {
      set best_error $error
      set best $cell
    }
  }
  replace_cell [get_cells [$buffer getName]] $best
  foreach net $nets {
    est::estimate_parasitic_net $net
  }
  return $best_error
}

# a balance buffer taken out again, leaving the net that was there before it
proc twr_take_out_buffer { buffer } {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  if { [string match clock_balance* [$output_net getName]] } {
    set kept $input_net
    set dropped $output_net
  } else {
    set kept $output_net
    set dropped $input_net
  }
  foreach it [$dropped getITerms] {
    $it disconnect
    $it connect $kept
  }
  odb::dbNet_destroy $dropped
}

# one buffer a round in front of every branch that is still early; once the new nets have
# parasitics, each new buffer is sized to bring its branch nearest the target
set added 0
set balance_buffers {}
set settled [dict create]
set before [dict create]
for { set round 1 } { $round <= 4 } { incr round } {
  set early {}
  dict for {branch pins} $::twr_clock_branches {
    set error [expr { [twr_branch_mean $pins] - $target }]
    if { $error < -$balance_tolerance && ![dict exists $settled $branch] } {
      lappend early $branch
      dict set before $branch $error
    }
  }
  if { [llength $early] == 0 } {
    break
  }
  set inserted {}
  foreach branch $early {
    lassign $branch kind name
    # insert_buffer appends a number to both names; on a net it leaves the loads on the old net
    if { $kind eq "gate" } {
      set gate [$block findInst $name]
      lassign [[$gate findITerm CLK] getAvgXY] ok x y
      set buffer [insert_buffer -buffer_cell [lindex $balance_cells 2] -load_pins [get_pins "$name/CLK"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_balance -net_name clock_balance_net]
    } else {
      # A leaf net can also feed clock buffers further down, which are balanced on their own, so
      # only the branch's registers move behind the new buffer.
      set net [$block findNet $name]
      lassign [[twr_driver $net] getAvgXY] ok x y
      set buffer [insert_buffer -buffer_cell [lindex $balance_cells 2] \
        -load_pins [get_pins [dict get $::twr_clock_branches $branch]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_balance -net_name clock_balance_net]
    }
    lappend inserted [list [sta::sta_to_db_inst $buffer] $branch]
    incr added
  }
  estimate_parasitics -placement

  # a branch that even the fastest buffer takes further from the target keeps its old delay
  set removed {}
  foreach entry $inserted {
    lassign $entry buffer branch
    set error [twr_size_balance_buffer $buffer $branch $target $balance_cells]
    if { abs($error) > abs([dict get $before $branch]) } {
      lappend removed [$buffer getName]
      dict set settled $branch 1
      incr added -1
    } else {
      lappend balance_buffers $entry
    }
  }
  foreach name $removed {
    twr_take_out_buffer [$block findInst $name]
  }
  estimate_parasitics -placement
  puts "clock balance round $round: [expr { [llength $early] - [llength $removed] }] branches delayed, [llength $removed] left as they were"
}

# Branches that a whole buffer would overshoot, and those still late, are tuned by the size of
# their own first buffer: the leaf buffer, or the one buffer behind a gate.
set tuned {}
dict for {branch pins} $::twr_clock_branches {
  lassign $branch kind name
  if { $kind eq "gate" } {
    set loads [[[$block findInst $name] findITerm GCLK] getNet]
    set sinks [$loads getITerms]
    if { [llength $sinks] != 2 } {
      continue
    }
    set own ""
    foreach it $sinks {
      if { [$it isInputSignal] && [string match BUF* [[[$it getInst] getMaster] getName]] } {
        set own [$it getInst]
      }
    }
  } else {
    set net [$block findNet $name]
    set own [[twr_driver $net] getInst]
    if { ![string match BUF* [[$own getMaster] getName]]
         || [llength [$net getITerms]] != [llength $pins] + 1 } {
      set own ""
    }
  }
  if { $own ne "" && ![string match clock_balance* [$own getName]] } {
    lappend tuned [list $own $branch]
  }
}
set tree_cells [lrange $balance_cells 2 end]

# The buffers added later change the load upstream of those sized earlier, so every buffer is
# sized again against the final tree.
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set worst 0.0
  foreach entry $balance_buffers {
    set error [twr_size_balance_buffer {*}$entry $target $balance_cells]
    set worst [expr { max($worst, abs($error)) }]
  }
  foreach entry $tuned {
    lassign $entry own branch
    if { abs([twr_branch_mean [dict get $::twr_clock_branches $branch]] - $target) > $balance_tolerance / 2.0 } {
      set error [twr_size_balance_buffer $own $branch $target $tree_cells]
      set worst [expr { max($worst, abs($error)) }]
    }
  }
  estimate_parasitics -placement
  puts [format "clock balance resizing pass %d: worst branch %.1f ps from the target" $pass $worst]
}

twr_arrival_report "after balancing"
utl::info FLW 940 "clock balance: $added buffers added"
