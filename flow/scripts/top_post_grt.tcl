# timing on the global routes, slow corner for setup and fast for hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay max -group_path_count 2 -fields {fanout} -digits 1

# functional view
# The SDC leaves scan_en free for repair; it is held here for the report only and released before
# the stage writes its SDC.
set_case_analysis 0 [get_ports scan_en]
puts "functional view: scan_en at 0"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end
unset_case_analysis [get_ports scan_en]
