set clk_period 909
create_clock -name clk -period $clk_period [get_ports clk]

# scan_en and mbist_en stay free here, so that the flow repairs shift and bist paths too

# test_mode is static in every mode and selects only the reset bypass, which shift mode times at
# 10 ns; held at 0 here, so that repair does not size the reset tree for a 909 ps path no mode has
set_case_analysis 0 [get_ports test_mode]

# the flow reads a copy of this file from its results folder, so the shared part is found from the project root
if {[info exists ::env(PROJECT_ROOT)]} {
  source $::env(PROJECT_ROOT)/constraints/twr_slice_common.tcl
} else {
  source [file join [file dirname [info script]] twr_slice_common.tcl]
}

# return bus
# Each half of a hop between slices is timed from its own slice's mean clock arrival, and two
# slices' clock pins may stand 30 ps apart (each within 15 ps of the pins' mean). The neighbour's
# output half already holds its word 8 ps (the hold uncertainty) past its own mean, so this half
# repairs hold for a word that changes up to 30 - 8 = 22 ps before this slice's mean. At the end
# of a row the top's port counts from the same target as the slice pins, within the same 15 ps.
set_input_delay {*}$outside -min -22 [get_ports {l2r_in[*]}]

# scan_en switches only in shift mode, whose 10 ns period leaves it 4 ns inside the slice; at the
# functional period the flow gives it the whole cycle, so that repair does not size its tree for a
# budget that no mode has
set_input_delay {*}$outside -max 0 [get_ports scan_en]
