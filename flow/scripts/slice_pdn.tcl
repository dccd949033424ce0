add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M6 straps are the slice's supply pins, so the top reaches them from M7 over the whole slice.
# The return bus pins sit between these straps, so their pitch and offset are shared with the
# floorplan script through the flow settings.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(SLICE_M5_WIDTH) -spacing $::env(SLICE_M5_SPACING) \
  -pitch $::env(SLICE_M5_PITCH) -offset $::env(SLICE_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(SLICE_M6_WIDTH) -spacing $::env(SLICE_M6_SPACING) \
  -pitch $::env(SLICE_M6_PITCH) -offset $::env(SLICE_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram supply
# The macros carry VDD and VSS as horizontal M4 bars; the core M5 straps cross them in both
# orientations used by the floorplan.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
