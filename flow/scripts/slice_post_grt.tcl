# Setup repair at global route can take out a buffer that repair_design had put in, and the merged
# net then passes the slew limit again (seven pins of one 64-load net at 321 ps), so repair_design
# has the last word before detailed routing.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
