# shared by every mode, after the mode file has created clk and pclk and set its case analysis
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# cluster links, one link per slice
set_input_delay {*}$core_outside -max 400 [get_ports {clin_valid[*] clin_last[*] clin_data[*] clout_ready[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {clin_valid[*] clin_last[*] clin_data[*] clout_ready[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {clin_ready[*] clout_valid[*] clout_last[*] clout_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {clin_ready[*] clout_valid[*] clout_last[*] clout_data[*]}]

# return buses
set_input_delay {*}$core_outside -max 450 [get_ports {l2r0_in[*] l2r1_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {l2r0_in[*] l2r1_in[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {l2r0_out[*] l2r1_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {l2r0_out[*] l2r1_out[*]}]

# test pins keep 60% of the period inside for the spine wiring
# chains 0 to 33 shift on clk and chain 34 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set test_outside [expr {0.4 * $clk_period}]
set_input_delay {*}$core_outside -max $test_outside [get_ports [list test_mode scan_en {*}$core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [list test_mode scan_en {*}$core_scan_in]]
set_output_delay {*}$core_outside -max $test_outside [get_ports [list mbist_done mbist_fail {*}$core_scan_out]]
set_output_delay {*}$core_outside -min 0 [get_ports [list mbist_done mbist_fail {*}$core_scan_out]]

set apb_scan_outside [expr {0.4 * $pclk_period}]
set_input_delay {*}$apb_outside -max $apb_scan_outside [get_ports {scan_in[34]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$apb_outside -max $apb_scan_outside [get_ports {scan_out[34]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[34]}]

# apb
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# asynchronous inputs
set crossing_bound 909

# rst_n, presetn and mbist_en enter through two-flop synchronizers, so only their wire delay is bounded
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn mbist_en}]
# the synchronizers resolve any arrival time, so these inputs carry no hold requirement
set_false_path -hold -from [get_ports {rst_n presetn mbist_en}]

# clock crossings between clk and pclk

# configuration snapshot and request toggle: the snapshot holds still from one request edge to the next, so
# arriving within one clk period, latency aside, keeps it settled before the synchronized request is seen
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
# the clk side takes pclk data only through synchronizers or their qualified enables, so hold does not apply
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# status snapshot, acknowledge and test result toggles the other way, bounded alike
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
# the pclk side takes clk data only through synchronizers or their qualified enables, so hold does not apply
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
