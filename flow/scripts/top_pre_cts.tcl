# clock wires on M5 for the tree's estimate, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

source $::env(FLOW_SCRIPTS)/top_trunk.tcl
