# return-bus port buffers level with their pins
# Global placement of run 11 pulled 190 of slice 3's output buffers up into the spine's rows, 20 to 60 um
# from their pins, and the wires down the east margin to the pins overflowed global routing there. Each
# buffer of an l2r port is moved beside its pin, and legalization places it in the margin's rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set edge_gap [ord::microns_to_dbu 1.0]
set moved 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^l2r[01]_(in|out)\[} [$bterm getName]] } {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [regexp {^(input|output)[0-9]+$} [[$iterm getInst] getName]] } {
      set buffer [$iterm getInst]
    }
  }
  if { $buffer eq "" } {
    continue
  }
  set pin [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set x [expr {max([$core xMin] + $edge_gap, min([$core xMax] - $edge_gap - $width, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
utl::info FLW 963 "return bus: $moved port buffers moved beside their pins"
