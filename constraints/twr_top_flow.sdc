set clk_period 909
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# test_mode, scan_en and mbist_en stay free here, so that the flow repairs shift and bist paths too

# the flow reads a copy of this file from its results folder, so the shared part is found from the project root
if {[info exists ::env(PROJECT_ROOT)]} {
  source $::env(PROJECT_ROOT)/constraints/twr_top_common.tcl
} else {
  source [file join [file dirname [info script]] twr_top_common.tcl]
}
