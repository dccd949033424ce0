# clock trunk and H-tree, placed before the tree builder runs
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set driver_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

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

proc twr_drive { block master name x y input } {
  set inst [twr_place_buffer $block $master $name $x $y]
  [$inst findITerm A] connect $input
  set net [twr_clock_net $block $name]
  [$inst findITerm Y] connect $net
  return $net
}

proc twr_centre { iterms } {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  return [list [expr { int($sx / [llength $iterms]) }] [expr { int($sy / [llength $iterms]) }]]
}

# loads of the clock port
set port [$block findBTerm clk]
set source [$port getNet]
set slice_pins {}
set gate_cells {}
set register_pins {}
foreach iterm [$source getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if { $master eq "twr_slice" } {
    lappend slice_pins $iterm
  } elseif { [string match ICG* $master] } {
    lappend gate_cells [$iterm getInst]
  } elseif { [string match *DF* $master] } {
    lappend register_pins $iterm
  } else {
    error "unexpected load on the clock port: [[$iterm getInst] getName] ($master)"
  }
}
if { [llength $slice_pins] != 8 } {
  error "expected eight slice clk pins on the clock port, found [llength $slice_pins]"
}

# slice pins by column, from their positions
set columns [dict create]
set spine_y 0.0
foreach iterm $slice_pins {
  lassign [$iterm getAvgXY] ok x y
  dict lappend columns $x $iterm
  set spine_y [expr { $spine_y + $y / 8.0 }]
}
set spine_y [expr { int($spine_y) }]
set xs [lsort -integer [dict keys $columns]]
if { [llength $xs] != 4 } {
  error "expected four columns of slices, found [llength $xs]"
}
set root_x [expr { ([lindex $xs 0] + [lindex $xs 1] + [lindex $xs 2] + [lindex $xs 3]) / 4 }]

# a leaf cluster for each slice: the top's sinks nearest to its column on its side of the spine
set ::twr_slice_clk_pins {}
set cluster_slice [dict create]
set cluster_registers [dict create]
set cluster_gates [dict create]
foreach x $xs {
  foreach iterm [dict get $columns $x] {
    lassign [$iterm getAvgXY] ok px py
    set name [[$iterm getInst] getName]
    dict set cluster_slice "$x [expr { $py > $spine_y }]" [string range $name [string length u_slice] end]
    lappend ::twr_slice_clk_pins [list $name [$source getName]]
  }
}

# The allocator and the crossbar's arbiters at the spine's centre form a cluster of their own,
# driven from column 1's buffer. Split by column as the others, their loop paths ran from one half
# of the H-tree to the other, and the 5% clock derates on the two branches below the root cost the
# allocator's paths 40 ps that clock reconvergence could not recover (-40.0 ps after the tree, from
# a launch at 598.1 ps on leaf 1 to a capture at 516.6 ps early on leaf 6). In one cluster they
# share the clock path down to its leaf driver. The core reset register, fenced at the spine's
# centre, belongs to that cluster too: in column 2's cluster its leaf buffer stood 71 um away, and
# at global route of run 6 its clock arrived at 753.4 ps against 623.6 ps at its captures (setup
# -135.7 ps, the worst path of that run).
set ::twr_centre_pattern {^(u_token_alloc/|u_reset/func_rst|u_xbar/g_output\\?\[[0-7]\\?\]\.(grant_q|above_q|select_q))}
dict set cluster_slice centre 8

proc twr_cluster_of { iterm } {
  upvar xs xs spine_y spine_y
  if { [regexp $::twr_centre_pattern [[$iterm getInst] getName]] } {
    return centre
  }
  lassign [$iterm getAvgXY] ok px py
  set column [lindex $xs 0]
  foreach x $xs {
    if { abs($px - $x) < abs($px - $column) } {
      set column $x
    }
  }
  return "$column [expr { $py > $spine_y }]"
}

foreach iterm $register_pins {
  dict lappend cluster_registers [twr_cluster_of $iterm] $iterm
}

# A clock gate whose registers lie in several clusters gets a clone in each, so that every gated
# tree stays inside one cluster; the gate keeps the registers of its largest cluster. The gates
# of pclk are split alike, and their clones join pclk's own tree.
set pclk_gates {}
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    lappend pclk_gates [$iterm getInst]
  }
}
set cloned 0
foreach gate [concat $gate_cells $pclk_gates] {
  set on_clk [expr { [lsearch -exact $gate_cells $gate] >= 0 }]
  set gclk [[$gate findITerm GCLK] getNet]
  set parts [dict create]
  foreach iterm [$gclk getITerms] {
    if { [$iterm isInputSignal] } {
      dict lappend parts [twr_cluster_of $iterm] $iterm
    }
  }
  set largest ""
  dict for {key pins} $parts {
    if { $largest eq "" || [llength $pins] > [llength [dict get $parts $largest]] } {
      set largest $key
    }
  }
  dict for {key pins} $parts {
    set owner $gate
    if { $key ne $largest } {
      set index [dict get $cluster_slice $key]
      set owner [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_s$index"]
      lassign [twr_centre $pins] cx cy
      $owner setLocation $cx $cy
      $owner setPlacementStatus PLACED
      foreach pin {ENA SE} {
        [$owner findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      if { !$on_clk } {
        [$owner findITerm CLK] connect [[$gate findITerm CLK] getNet]
      }
      set net [odb::dbNet_create $block "[$gclk getName]_s$index"]
      $net setSigType CLOCK
      [$owner findITerm GCLK] connect $net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      incr cloned
    }
    if { $on_clk } {
      dict lappend cluster_gates $key [$owner findITerm CLK]
    }
  }
}
puts "clock gates: [llength $gate_cells] on clk, [llength $pclk_gates] on pclk, $cloned clones"

foreach iterm $slice_pins {
  $iterm disconnect
}
foreach iterm $register_pins {
  $iterm disconnect
}
foreach gate $gate_cells {
  [$gate findITerm CLK] disconnect
}

# trunk: an input buffer beside the pin, then one wire down the channel to the root
lassign [$port getFirstPinLocation] ok pin_x pin_y
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set input_x [expr { min(max($pin_x, [$core xMin]), [$core xMax] - [$trunk_master getWidth]) }]
set input_y [expr { min(max($pin_y, [$core yMin]), [$core yMax] - $row_height) }]
set trunk [twr_drive $block $trunk_master clk_input $input_x $input_y $source]
set root [twr_drive $block $trunk_master clk_root $root_x $spine_y $trunk]

# two branches and four taps at equal distances, each tap with its column's two slice pins and a
# column buffer for the top's clusters beside them
set ::twr_clock_taps {}
set leaf_nets {}
foreach half {0 1} {
  set x0 [lindex $xs [expr { 2 * $half }]]
  set x1 [lindex $xs [expr { 2 * $half + 1 }]]
  set branch [twr_drive $block $trunk_master clk_branch$half [expr { ($x0 + $x1) / 2 }] $spine_y $root]
  foreach x [list $x0 $x1] {
    set column [lsearch $xs $x]
    set tap [twr_drive $block $trunk_master clk_tap$column $x $spine_y $branch]
    lappend ::twr_clock_taps [$tap getName]
    foreach iterm [dict get $columns $x] {
      $iterm connect $tap
    }
    set column_net [twr_drive $block $driver_master clk_column$column $x $spine_y $tap]
    set keys [list "$x 0" "$x 1"]
    if { $column == 1 } {
      lappend keys centre
    }
    foreach key $keys {
      set index [dict get $cluster_slice $key]
      foreach {kind prefix} {registers clk_leaf gates clk_gate} {
        set pins {}
        if { [dict exists [set cluster_$kind] $key] } {
          set pins [dict get [set cluster_$kind] $key]
        }
        if { [llength $pins] == 0 } {
          continue
        }
        lassign [twr_centre $pins] cx cy
        set net [twr_drive $block $driver_master $prefix$index $cx $cy $column_net]
        foreach iterm $pins {
          $iterm connect $net
        }
        if { $kind eq "registers" } {
          lappend leaf_nets [$net getName]
        }
        puts [format "%s%s: %d sinks around (%.1f, %.1f) um" $prefix $index [llength $pins] \
          [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
      }
    }
  }
}

# The builder makes trees below the leaf drivers, below every clock gate and for pclk, and
# nowhere above them. The gate drivers reach their gates directly, since a tree there only adds
# latency that the gated registers don't need. The list goes into CTS_ARGS, which the flow reads
# after this hook.
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# pclk's ungated registers get a leaf driver too, so that they can be padded to its gates
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_registers {}
foreach iterm [$pclk_net getITerms] {
  if { [string match *DF* [[[$iterm getInst] getMaster] getName]] } {
    lappend pclk_registers $iterm
  }
}
if { [llength $pclk_registers] } {
  lassign [twr_centre $pclk_registers] cx cy
  foreach iterm $pclk_registers {
    $iterm disconnect
  }
  set net [twr_drive $block $driver_master pclk_leaf $cx $cy $pclk_net]
  foreach iterm $pclk_registers {
    $iterm connect $net
  }
  lappend leaf_nets [$net getName]
}
lappend leaf_nets [$pclk_net getName]

set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $leaf_nets " "]]]
puts [format "clock trunk: root at (%.1f, %.1f) um, %d nets for the tree builder" \
  [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $spine_y] [llength $leaf_nets]]
