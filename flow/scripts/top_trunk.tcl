# The slices' clock: a trunk along the spine with equal taps. A root buffer at the spine's centre
# drives one branch buffer for each half, and each branch two tap buffers, one for each column of
# slices, each tap in the spine between the column's two clock pins. The top's own tree is then
# padded at its root so that the top registers reach the slice registers' mean arrival: the
# taps' arrival plus the slice's insertion delay from its slow view.
source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
set block [ord::get_db_block]
set buf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc twr_place_buffer { block master name x y } {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# nets take a suffix, so that no net shares its name with the buffer that drives it
proc twr_clock_net { block name } {
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

# the slice pins by column, from their positions
set columns [dict create]
set source_name ""
foreach entry $::twr_slice_clk_pins {
  lassign $entry inst_name source_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [$iterm getAvgXY] ok x y
  dict lappend columns $x [list $iterm $y]
}
set source [$block findNet $source_name]
if { $source eq "NULL" } {
  error "clock source net $source_name not found"
}
set xs [lsort -integer [dict keys $columns]]
if { [llength $xs] != 4 } {
  error "expected four columns of slices, found [llength $xs]"
}
set spine_y 0
foreach x $xs {
  foreach pin [dict get $columns $x] {
    set spine_y [expr { $spine_y + [lindex $pin 1] }]
  }
}
set spine_y [expr { $spine_y / 8.0 }]

set root_x [expr { ([lindex $xs 0] + [lindex $xs 3]) / 2.0 }]
set root [twr_place_buffer $block $buf_master slice_trunk_root $root_x $spine_y]
[$root findITerm A] connect $source
set trunk [twr_clock_net $block slice_trunk]
[$root findITerm Y] connect $trunk

foreach half {0 1} {
  set x0 [lindex $xs [expr { 2 * $half }]]
  set x1 [lindex $xs [expr { 2 * $half + 1 }]]
  set branch [twr_place_buffer $block $buf_master slice_trunk_branch$half [expr { ($x0 + $x1) / 2.0 }] $spine_y]
  [$branch findITerm A] connect $trunk
  set branch_net [twr_clock_net $block slice_trunk_branch$half]
  [$branch findITerm Y] connect $branch_net
  foreach x [list $x0 $x1] {
    set tap [twr_place_buffer $block $buf_master slice_trunk_tap_$x $x $spine_y]
    [$tap findITerm A] connect $branch_net
    set tap_net [twr_clock_net $block slice_clk_tap_$x]
    [$tap findITerm Y] connect $tap_net
    foreach pin [dict get $columns $x] {
      [lindex $pin 0] connect $tap_net
    }
  }
}

# insertion delay of the slice at the slow corner, written with its views
set latency_file $::env(SLICE_VIEWS)/twr_slice_slow_latency.txt
if { ![file exists $latency_file] } {
  error "slice insertion delay not found: $latency_file"
}
set f [open $latency_file]
set slice_insertion [lindex [gets $f] 0]
close $f

proc twr_mean_slice_pin_arrival { } {
  set sum 0.0
  foreach entry $::twr_slice_clk_pins {
    set sum [expr { $sum + [get_property [get_pins [lindex $entry 0]/clk] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $::twr_slice_clk_pins] }]
}

# registers behind a clock gate: collected from each gate's output through clock buffers
proc twr_gated_register_pins { block } {
  set pins {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set todo [list [[$inst findITerm GCLK] getNet]]
    while { [llength $todo] > 0 } {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if { $net eq "NULL" } {
        continue
      }
      foreach it [$net getITerms] {
        if { ![$it isInputSignal] } {
          continue
        }
        set master [[[$it getInst] getMaster] getName]
        if { [string match BUF* $master] } {
          lappend todo [[[$it getInst] findITerm Y] getNet]
        } elseif { [string match *DF* $master] && [[$it getMTerm] getName] eq "CLK" } {
          lappend pins "[[$it getInst] getName]/CLK"
        }
      }
    }
  }
  return $pins
}

# insert one delay buffer ahead of an input pin
proc twr_pad_input { block master iterm name } {
  lassign [$iterm getAvgXY] ok x y
  set net [$iterm getNet]
  set pad [twr_place_buffer $block $master $name $x $y]
  [$pad findITerm A] connect $net
  set next [twr_clock_net $block $name]
  [$pad findITerm Y] connect $next
  $iterm disconnect
  $iterm connect $next
}

# The builder puts the clock gates on a tree of their own and balances it against the register
# tree only roughly; its root is padded until the gated registers reach the others' mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# the pclk domain has no slice to meet
set clk_registers [twr_register_clock_pins clk]
set gated [twr_gated_register_pins $block]
set gate_root [$block findInst clkbuf_0_$source_name]
if { [llength $gated] > 0 && $gate_root ne "NULL" } {
  set gated_set [dict create]
  foreach pin $gated {
    dict set gated_set $pin 1
  }
  set ungated {}
  foreach name $clk_registers {
    if { ![dict exists $gated_set $name] } {
      lappend ungated $name
    }
  }
  set gate_pads 0
  set gated_at [twr_mean_arrival $gated]
  set ungated_at [twr_mean_arrival $ungated]
  puts [format "gated registers (%d) at %.1f ps, ungated (%d) at %.1f ps" [llength $gated] $gated_at \
    [llength $ungated] $ungated_at]
  while { $gated_at < $ungated_at - 8.0 && $gate_pads < 40 } {
    twr_pad_input $block $delay_master [$gate_root findITerm A] gate_tree_pad$gate_pads
    incr gate_pads
    estimate_parasitics -placement
    set gated_at [twr_mean_arrival $gated]
    set ungated_at [twr_mean_arrival $ungated]
  }
  puts [format "gate tree padded by %d buffers: gated registers at %.1f ps, ungated at %.1f ps" $gate_pads \
    $gated_at $ungated_at]
}

# the top tree's roots are the other loads of the source net
set tree_roots {}
foreach it [$source getITerms] {
  if { [$it isInputSignal] && [[$it getInst] getName] ne "slice_trunk_root" } {
    lappend tree_roots $it
  }
}

set pins_at [twr_mean_slice_pin_arrival]
set regs_at [twr_mean_arrival $clk_registers]
set target [expr { $pins_at + $slice_insertion }]
puts [format "slice pins at %.1f ps, slice registers at %.1f ps, top registers at %.1f ps (slow)" \
  $pins_at $target $regs_at]

# pad the top tree at its roots, one delay buffer at a time, measured after each
set pads 0
set pad_net $source
while { $regs_at < $target - 8.0 && $pads < 40 } {
  lassign [[lindex $tree_roots 0] getAvgXY] ok ax ay
  set pad [twr_place_buffer $block $delay_master top_tree_pad$pads $ax $ay]
  [$pad findITerm A] connect $pad_net
  set next [twr_clock_net $block top_tree_pad$pads]
  [$pad findITerm Y] connect $next
  foreach it $tree_roots {
    $it disconnect
    $it connect $next
  }
  set pad_net $next
  incr pads
  estimate_parasitics -placement
  set regs_at [twr_mean_arrival $clk_registers]
}
set pins_at [twr_mean_slice_pin_arrival]
puts [format "top tree padded by %d buffers: top registers at %.1f ps against %.1f ps" $pads $regs_at \
  [expr { $pins_at + $slice_insertion }]]
foreach entry $::twr_slice_clk_pins {
  puts [format "  %s clk at %.1f ps" [lindex $entry 0] [get_property [get_pins [lindex $entry 0]/clk] arrival_max_rise]]
}
