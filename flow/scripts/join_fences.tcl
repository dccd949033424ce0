# Cells that repair adds are in no placement group, so legalization keeps them out of every
# exclusive region: a buffer that repair put on an allocator net inside the allocator's box is
# moved out of it, and the net runs out and back. After the top's tree (run 5 of the run record
# Top closure) setup repair reached -2.0 ps before legalization and read -33.2 ps after it, every
# failing endpoint but the cluster-link inputs in the allocator, with 1,276 of the allocator's
# repair buffers and 690 hold buffers outside any group.
#
# A free cell joins a group when every cell that its outputs drive is in that group, and it stands
# within TWR_JOIN_DISTANCE um (default 20) of the group's region; a chain of new buffers joins
# from its end, round by round. Repeaters along a long wire stand far from the region that they
# drive and stay free. Clock cells, port buffers, taps and fill stay free.
proc twr_join_fences { } {
  set block [ord::get_db_block]
  if { [llength [$block getRegions]] == 0 } {
    return
  }
  set reach [ord::microns_to_dbu [expr {[info exists ::env(TWR_JOIN_DISTANCE)] ? \
    $::env(TWR_JOIN_DISTANCE) : 20.0}]]
  set joined [dict create]
  for { set round 0 } { $round < 8 } { incr round } {
    set added 0
    foreach inst [$block getInsts] {
      if { [$inst getGroup] ne "NULL" || [$inst isFixed] } {
        continue
      }
      set master [$inst getMaster]
      if { [$master getType] ne "CORE" || [$master isBlock] } {
        continue
      }
      set name [$inst getName]
      if { [regexp {^(clk|clkbuf|clkload|input|output|TAP_|FILLER|PHY_)} $name] } {
        continue
      }
      set group ""
      set clock 0
      set ok 1
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" } {
          continue
        }
        if { [$net getSigType] eq "CLOCK" } {
          set clock 1
          break
        }
        if { [llength [$net getBTerms]] > 0 } {
          set ok 0
          break
        }
        foreach sink [$net getITerms] {
          if { $sink eq $iterm } {
            continue
          }
          set sink_group [[$sink getInst] getGroup]
          if { $sink_group eq "NULL" } {
            set ok 0
            break
          }
          if { $group eq "" } {
            set group $sink_group
          } elseif { $group ne $sink_group } {
            set ok 0
            break
          }
        }
        if { !$ok } {
          break
        }
      }
      if { $clock || !$ok || $group eq "" } {
        continue
      }
      set region [$group getRegion]
      if { $region eq "NULL" } {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set near 0
      foreach boundary [$region getBoundaries] {
        set dx [expr {max(0, max([$boundary xMin] - $x, $x - [$boundary xMax]))}]
        set dy [expr {max(0, max([$boundary yMin] - $y, $y - [$boundary yMax]))}]
        if { $dx <= $reach && $dy <= $reach } {
          set near 1
          break
        }
      }
      if { !$near } {
        continue
      }
      $group addInst $inst
      dict incr joined [$group getName]
      incr added
    }
    if { $added == 0 } {
      break
    }
  }
  set text {}
  dict for {name count} $joined {
    append text " $name $count"
  }
  utl::info FLW 950 "free cells joined to their fences:[expr {$text eq "" ? " none" : $text}]"
}
twr_join_fences
