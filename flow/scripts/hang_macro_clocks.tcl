# each SRAM clock pin taken off before the tree gets a buffer of its own, a copy of the nearest
# ungated leaf buffer on that buffer's input net, so that the macros sit on the register tree at
# leaf latency and the leaf's registers do not carry the macro's clock pin
if { ![info exists ::twr_sram_clk_pins] } {
  set ::twr_sram_clk_pins {}
}
set block [ord::get_db_block]

# nets reached from a root through clock buffers only, no clock gate on the way
proc twr_ungated_nets { block root_name } {
  set root [$block findNet $root_name]
  if { $root eq "NULL" } {
    error "clock root net $root_name not found"
  }
  set seen [dict create [$root getName] $root]
  set todo [list $root]
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach it [$net getITerms] {
      if { ![$it isInputSignal] } {
        continue
      }
      set inst [$it getInst]
      if { ![string match "BUF*" [[$inst getMaster] getName]] } {
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          set next [$out getNet]
          if { ![dict exists $seen [$next getName]] } {
            dict set seen [$next getName] $next
            lappend todo $next
          }
        }
      }
    }
  }
  return [dict values $seen]
}

proc twr_leaf_driver { net } {
  foreach it [$net getITerms] {
    if { [$it isOutputSignal] } {
      return $it
    }
  }
  return ""
}

set index 0
foreach entry $::twr_sram_clk_pins {
  lassign $entry inst_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_d 1e18
  foreach net [twr_ungated_nets $block $root_name] {
    # a leaf net is driven by a buffer and drives register clock pins
    set driver ""
    set leaf 0
    foreach it [$net getITerms] {
      if { [$it isOutputSignal] } {
        set driver $it
      } elseif { [[$it getMTerm] getName] eq "CLK" && [string match "*DF*" [[[$it getInst] getMaster] getName]] } {
        set leaf 1
      }
    }
    if { $driver eq "" || !$leaf } {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set d [expr { abs($dx - $px) + abs($dy - $py) }]
    if { $d < $best_d } {
      set best_d $d
      set best $net
    }
  }
  if { $best eq "" } {
    error "no ungated leaf clock net found for $inst_name"
  }
  set leaf_buffer [[twr_leaf_driver $best] getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$leaf_buffer getLocation] lx ly
  $buffer setLocation $lx $ly
  $buffer setPlacementStatus PLACED
  puts [format "sram %s clock from a copy of %s, %.1f um away" $inst_name [$leaf_buffer getName] \
    [expr { $best_d / double([$block getDbUnitsPerMicron]) }]]
  incr index
}
