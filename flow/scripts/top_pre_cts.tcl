# clock wires on M5 for the tree's estimate, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the slices' clock pins leave the net while the tree is built: the builder would put them on a
# tree of their own with the clock gates and pad the register tree alone; top_trunk.tcl gives
# them an equal-tap trunk along the spine after the tree
set ::twr_slice_clk_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "twr_slice" } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    error "slice [$inst getName] has no clock net"
  }
  lappend ::twr_slice_clk_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "slice clock pins taken off the tree: [llength $::twr_slice_clk_pins]"
if { [llength $::twr_slice_clk_pins] != 8 } {
  error "expected 8 slices, found [llength $::twr_slice_clk_pins]"
}
