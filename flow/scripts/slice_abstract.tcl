source $::env(SCRIPTS_DIR)/load.tcl

# views without the boundary drive
# write_timing_model would fold the SDC's driving cell into every arc of the view, so the
# command is switched off while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } { }
load_design $::env(ABSTRACT_STAGE).odb $::env(ABSTRACT_STAGE).sdc
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# one corner in this session, so that each view carries its own corner's delays
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  if { [string match "4*" $::env(ABSTRACT_STAGE)] || [string match "5*" $::env(ABSTRACT_STAGE)] } {
    set_propagated_clock [all_clocks]
  }
}
set_clock_latency -source 0 [all_clocks]
set corner $::env(ABSTRACT_CORNER)
write_timing_model -library_name twr_slice_$corner -cell_name twr_slice \
  $::env(RESULTS_DIR)/twr_slice_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/twr_slice.lef
}

# mean clock arrival at the registers, which the top's trunk balances against its own registers
source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
set registers [twr_register_clock_pins]
set mean [twr_mean_arrival $registers]
set latency [open $::env(RESULTS_DIR)/twr_slice_${corner}_latency.txt w]
puts $latency [format "%.2f %d" $mean [llength $registers]]
close $latency
puts [format "mean register clock arrival at %s: %.2f ps over %d registers" $corner $mean [llength $registers]]
