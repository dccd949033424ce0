set clk_period 10000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# scan shift bypasses the reset synchronizers, selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The shift procedure holds both resets inactive (the scan shift simulation drives rst_n and presetn high), so
# shift times no path from them. With them free, the bypass made presetn to apb_pready a combinational path that
# the reset's 909 ps crossing bound and the 4 ns APB output budget together could not meet (-3.368 ns).
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

source [file join [file dirname [info script]] twr_top_common.tcl]
