set clk_period 909
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# The slice's timing view has no transition limit on its pins, so repair left the nets into the
# slices unbuffered (3.2 ns at slice 7's mbist_start after placement). The cell library's 320 ps
# is held there too.
set_max_transition 320 [current_design]

# test_mode, scan_en and mbist_en stay free here, so that the flow repairs shift and bist paths too

# the flow reads a copy of this file from its results folder, so the shared part is found from the project root
if {[info exists ::env(PROJECT_ROOT)]} {
  source $::env(PROJECT_ROOT)/constraints/twr_top_common.tcl
} else {
  source [file join [file dirname [info script]] twr_top_common.tcl]
}

# test_mode is static in every mode; held at 0 here, the flow times the functional paths through the
# reset bypass and not a combinational path from test_mode to the APB outputs that no mode has
set_case_analysis 0 [get_ports test_mode]
# scan_en is held by case analysis in every sign-off mode (0 in func and bist, 1 in shift), so no
# mode times a path from it; the flow leaves it free for hold repair of both the shift and the
# functional inputs of the scan flops, and does not size its tree for a setup check that no mode has
set_false_path -setup -from [get_ports scan_en]

# hold margin on the slices' outputs
# Extracted after routing, the allocator's gated entry clocks arrived about 28 ps later at FF than the flow's
# own estimate had them (run 9: -25.2 ps in sign-off where the flow read +2.8 ps), so the flow times the slices'
# clock-to-output arcs 20% short on early paths and repairs hold with that margin. Setup is not affected.
# The slice's view is linked from the floorplan on, so synthesis reads no such cell.
set slice_view [get_lib_cells -quiet */twr_slice]
if {[llength $slice_view] > 0} {
  set_timing_derate -early -cell_delay 0.80 $slice_view
}
