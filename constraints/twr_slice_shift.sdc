set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# scan shift selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] twr_slice_common.tcl]
