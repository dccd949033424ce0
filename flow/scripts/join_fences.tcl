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
  twr_pull_into_fences
}

# Every member of a group that stands outside its region moves to the nearest place inside it
# before legalization. A joined cell can stand up to TWR_JOIN_DISTANCE um outside. In run 6 of the
# run record Top closure, 67 cells joined output 2's group so, up to 29.5 um from its box, and
# legalization then packed that group against both ends of its box: 92 to 101% of the area in the
# outer 4 um columns, 4 to 20% in the middle ones, while every other band stayed between 45 and
# 70%. The detailed router's last 819 violations of that run lay in the two packed ends. With the
# members moved into the box first, legalization of the same placement left output 2's band at
# 50 to 65% in every column.
proc twr_pull_into_fences { } {
  set block [ord::get_db_block]
  set moved 0
  set farthest 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region eq "NULL" } {
      continue
    }
    foreach inst [$group getInsts] {
      if { [$inst isFixed] } {
        continue
      }
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set best {}
      foreach boundary [$region getBoundaries] {
        set x [expr {min(max([$box xMin], [$boundary xMin]), [$boundary xMax] - $width)}]
        set y [expr {min(max([$box yMin], [$boundary yMin]), [$boundary yMax] - $height)}]
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if { $best eq {} || $distance < [lindex $best 0] } {
          set best [list $distance $x $y]
        }
      }
      lassign $best distance x y
      if { $distance > 0 } {
        $inst setLocation $x $y
        incr moved
        set farthest [expr {max($farthest, $distance)}]
      }
    }
  }
  utl::info FLW 951 [format "group members moved into their regions: %d, the farthest by %.1f um" \
    $moved [ord::dbu_to_microns $farthest]]
}
twr_join_fences
