# clock wires on M5 for the tree's estimate, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the SRAM clock pins leave the net while the tree is built, so that the builder does not put the
# macros on a tree of their own; hang_macro_clocks.tcl hangs them on the register tree
source $::env(FLOW_SCRIPTS)/detach_macro_clocks.tcl
set ::twr_sram_clk_pins [twr_detach_clock_pins fakeram_256x64 clk 4]

# return-bus port buffers beside their pins
# The placer leaves a port buffer anywhere on the straight line to its register, up to 90 um from
# the pin, and the port's driving cell then drives that whole wire (338 ps of slew at SS). Each
# buffer moves to its pin's row, just clear of the macro column and its pin channel where the row
# crosses the macros, and the tree step's legalization finds it a site.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clearance [ord::microns_to_dbu [expr { $::env(SLICE_MACRO_HALO) + $::env(SLICE_PORT_BUFFER_INSET) }]]
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match l2r_in* $name] && ![string match l2r_out* $name] } {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] != 1 } {
    utl::error FLW 941 "$name reaches [llength $loads] cells, expected its port buffer alone"
  }
  set buffer [[lindex $loads 0] getInst]
  lassign [$bterm getFirstPinLocation] ok pin_x pin_y
  set west [string match l2r_in* $name]
  if { $west } {
    set x [$core xMin]
  } else {
    set x [expr { [$core xMax] - [[$buffer getMaster] getWidth] }]
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $pin_y < [$box yMin] - $clearance || $pin_y > [$box yMax] + $clearance } {
      continue
    }
    if { $west && [$box xMin] == [$core xMin] } {
      set x [expr { [$box xMax] + $clearance }]
    } elseif { !$west && [$box xMax] == [$core xMax] } {
      set x [expr { [$box xMin] - $clearance - [[$buffer getMaster] getWidth] }]
    }
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "return-bus port buffers moved beside their pins: $moved"
