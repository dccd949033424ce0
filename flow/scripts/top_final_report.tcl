# ahead of the final report, which writes the final database and netlist
source $::env(FLOW_SCRIPTS)/top_layer_rc.tcl
source $::env(FLOW_SCRIPTS)/port_net_names.tcl
