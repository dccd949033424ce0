set clk_period 909
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# mission mode holds the scan and test pins inactive
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# mbist_en stays free, so that its synchronizer is timed and searched as a crossing in this mode

source [file join [file dirname [info script]] twr_top_common.tcl]
