set clk_period 909
create_clock -name clk -period $clk_period [get_ports clk]

# test_mode, scan_en and mbist_en stay free here, so that the flow repairs shift and bist paths too

# the flow reads a copy of this file from its results folder, so the shared part is found from the project root
if {[info exists ::env(PROJECT_ROOT)]} {
  source $::env(PROJECT_ROOT)/constraints/twr_slice_common.tcl
} else {
  source [file join [file dirname [info script]] twr_slice_common.tcl]
}

# scan_en switches only in shift mode, whose 10 ns period leaves it 4 ns inside the slice; at the
# functional period the flow gives it the whole cycle, so that repair does not size its tree for a
# budget that no mode has
set_input_delay {*}$outside -max 0 [get_ports scan_en]
