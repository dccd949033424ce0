# The return buses cross the channels between slices on M6, on the tracks of the slice pins, and
# the core grid's M6 straps in the channels fall on those tracks for this slice in both
# orientations. The channels have no rows, so their M6 straps and the vias to them are removed.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]

set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend boxes [$inst getBBox]
  }
}
set channels {}
foreach box $boxes {
  set next ""
  foreach other $boxes {
    if { [$other yMin] == [$box yMin] && [$other xMin] > [$box xMax] &&
         ($next eq "" || [$other xMin] < [$next xMin]) } {
      set next $other
    }
  }
  if { $next ne "" } {
    lappend channels [list [$box xMax] [$box yMin] [$next xMin] [$box yMax]]
  }
}

proc in_channel { sbox channels } {
  foreach channel $channels {
    lassign $channel lx ly ux uy
    if { [$sbox xMin] >= $lx && [$sbox xMax] <= $ux && [$sbox yMin] >= $ly && [$sbox yMax] <= $uy } {
      return 1
    }
  }
  return 0
}

set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getBlockVia]
        if { $via eq "NULL" || ([$via getBottomLayer] ne $m6 && [$via getTopLayer] ne $m6) } {
          continue
        }
      } elseif { [$sbox getTechLayer] ne $m6 } {
        continue
      }
      if { [in_channel $sbox $channels] } {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
utl::info FLW 945 "M6 straps and vias removed from [llength $channels] channels: $removed"
