source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)
estimate_parasitics -placement

puts "stage $::env(REPORT_STAGE)"
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# functional view
# The flow SDC leaves the test inputs free, so shift paths through scan_en also show above.
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "functional view: scan_en and test_mode at 0"
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1
