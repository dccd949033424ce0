# clock wires on M5 for the tree's estimate, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the slices' clock pins leave the net while the tree is built: the builder would put them on a
# tree of their own with the clock gates and pad the register tree alone; top_trunk.tcl gives
# them an equal-tap trunk along the spine after the tree
source $::env(FLOW_SCRIPTS)/detach_macro_clocks.tcl
set ::twr_slice_clk_pins [twr_detach_clock_pins twr_slice clk 8]
