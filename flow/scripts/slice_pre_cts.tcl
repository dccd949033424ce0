# clock wires on M5 for the tree's estimate, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the SRAM clock pins leave the net while the tree is built, so that the builder does not put the
# macros on a tree of their own; hang_macro_clocks.tcl hangs them on the register tree
source $::env(FLOW_SCRIPTS)/detach_macro_clocks.tcl
set ::twr_sram_clk_pins [twr_detach_clock_pins fakeram_256x64 clk 4]
