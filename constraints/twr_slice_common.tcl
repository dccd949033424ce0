# shared by every mode, after the mode file has created clk and set its case analysis
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macro has a typical view only, so its own delays take a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 10 [all_outputs]

# timing views are written with ::twr_timing_view set, because write_timing_model counts a clock driver into every arc
if {![info exists ::twr_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports clk]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ports toward the spine leave 40% of the period inside the slice
set spine_outside [expr {0.6 * $clk_period}]

# cluster link in and out
set_input_delay {*}$outside -max 400 [get_ports {clin_valid clin_last clin_data[*] clout_ready}]
set_input_delay {*}$outside -min 0 [get_ports {clin_valid clin_last clin_data[*] clout_ready}]
set_output_delay {*}$outside -max 400 [get_ports {clin_ready clout_valid clout_last clout_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {clin_ready clout_valid clout_last clout_data[*]}]

# exchange egress and ingress
set_input_delay {*}$outside -max $spine_outside [get_ports {xeg_credit xin_valid xin_last xin_token[*] xin_bank xin_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {xeg_credit xin_valid xin_last xin_token[*] xin_bank xin_data[*]}]
set_output_delay {*}$outside -max $spine_outside [get_ports {xeg_valid xeg_last xeg_dest[*] xeg_token[*] xeg_bank xeg_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xeg_valid xeg_last xeg_dest[*] xeg_token[*] xeg_bank xeg_data[*]}]

# tokens and release
set_input_delay {*}$outside -max $spine_outside [get_ports {tok_gnt_valid tok_gnt_dest[*] tok_gnt_token[*] tok_gnt_bank}]
set_input_delay {*}$outside -min 0 [get_ports {tok_gnt_valid tok_gnt_dest[*] tok_gnt_token[*] tok_gnt_bank}]
set_output_delay {*}$outside -max $spine_outside [get_ports {tok_req_valid tok_req_remote tok_req_len[*] tok_req_seq[*] tok_req_last rel_valid}]
set_output_delay {*}$outside -min 0 [get_ports {tok_req_valid tok_req_remote tok_req_len[*] tok_req_seq[*] tok_req_last rel_valid}]

# configuration, status and reset
set_input_delay {*}$outside -max $spine_outside [get_ports {rst_n slice_id[*] cfg_valid cfg_capacity[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n slice_id[*] cfg_valid cfg_capacity[*]}]
set_output_delay {*}$outside -max $spine_outside [get_ports {stat_in_flits[*] stat_out_flits[*]}]
set_output_delay {*}$outside -min 0 [get_ports {stat_in_flits[*] stat_out_flits[*]}]

# test
set_input_delay {*}$outside -max $spine_outside [get_ports {test_mode scan_en scan_in[*] mbist_en mbist_start}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in[*] mbist_en mbist_start}]
set_output_delay {*}$outside -max $spine_outside [get_ports {scan_out[*] mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*] mbist_done mbist_fail}]

# return bus, one register per slice
set_input_delay {*}$outside -max 500 [get_ports {l2r_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {l2r_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {l2r_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {l2r_out[*]}]
