# clock wires on M5 for the tree's estimate, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the SRAM clock pins leave the net while the tree is built, so that the builder does not put the
# macros on a tree of their own; slice_post_cts.tcl hangs them on the register tree
set ::twr_sram_clk_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    error "SRAM [$inst getName] has no clock net"
  }
  lappend ::twr_sram_clk_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "sram clock pins taken off the tree: [llength $::twr_sram_clk_pins]"
if { [llength $::twr_sram_clk_pins] != 4 } {
  error "expected 4 SRAM macros, found [llength $::twr_sram_clk_pins]"
}
