set clk_period 909
create_clock -name clk -period $clk_period [get_ports clk]

# memory test runs at speed with the functional logic held in reset
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_en]

source [file join [file dirname [info script]] twr_slice_common.tcl]
