set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

# slices
# Slices 0 to 3 form the lower row from west to east in R0, slices 4 to 7 the upper row in MX,
# so both rows face the spine with their exchange edge.
set slice_master [[$block findInst u_slice0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set margin_x $::env(TOP_MARGIN_X)
set margin_y $::env(TOP_MARGIN_Y)
set channel $::env(TOP_CHANNEL)
set spine $::env(TOP_SPINE)
set lower_y $margin_y
set upper_y [expr {$lower_y + $slice_height + $spine}]

for { set column 0 } { $column < 4 } { incr column } {
  set x [expr {$margin_x + $column * ($slice_width + $channel)}]
  place_macro -macro_name u_slice$column -location [list $x $lower_y] -orientation R0 -exact
  place_macro -macro_name u_slice[expr {$column + 4}] -location [list $x $upper_y] -orientation MX \
    -exact
}

# rows
# The channels carry only straight wires between slices, so rows are kept in the spine and in
# the outer margins (for the port buffers) and removed over both slice rows and their channels.
set lower_bottom [ord::microns_to_dbu $lower_y]
set lower_top [ord::microns_to_dbu [expr {$lower_y + $slice_height}]]
set upper_bottom [ord::microns_to_dbu $upper_y]
set upper_top [ord::microns_to_dbu [expr {$upper_y + $slice_height}]]
set west_end [ord::microns_to_dbu $margin_x]
set east_start [ord::microns_to_dbu [expr {$margin_x + 4 * $slice_width + 3 * $channel}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_lower [expr {[$box yMax] > $lower_bottom && [$box yMin] < $lower_top}]
  set in_upper [expr {[$box yMax] > $upper_bottom && [$box yMin] < $upper_top}]
  if { !$in_lower && !$in_upper } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set west_sites [expr {($west_end - [$box xMin]) / $site_width}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
  set east_x [expr {[$box xMax] - $east_sites * $site_width}]
  odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL \
    $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] [$row getOrient] HORIZONTAL \
    $east_sites $site_width
  odb::dbRow_destroy $row
}

# pins
proc pin_centre { inst_name pin_name } {
  set box [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# return buses, each bit level with the slice pin that it feeds or leaves
set bus_width [llength [get_ports l2r0_in*]]
for { set bit 0 } { $bit < $bus_width } { incr bit } {
  foreach {port slice slice_pin x} [list \
    l2r0_in u_slice0 l2r_in 0 l2r0_out u_slice3 l2r_out $die_ux \
    l2r1_in u_slice4 l2r_in 0 l2r1_out u_slice7 l2r_out $die_ux] {
    set y [lindex [pin_centre $slice "$slice_pin\[$bit\]"] 1]
    place_pin -pin_name "$port\[$bit\]" -layer M6 -location [list $x $y] -pin_size {0.36 0.032} \
      -force_to_die_boundary
  }
}

# cluster links on the outer edges, each bit above or below its slice pin
set link_width [llength [get_ports clin_valid*]]
for { set slice 0 } { $slice < $link_width } { incr slice } {
  set y [expr {$slice < 4 ? 0 : $die_uy}]
  foreach {port slice_pin} {clin_valid clin_valid clin_ready clin_ready clin_last clin_last
    clout_valid clout_valid clout_ready clout_ready clout_last clout_last} {
    set x [lindex [pin_centre u_slice$slice $slice_pin] 0]
    place_pin -pin_name "$port\[$slice\]" -layer M5 -location [list $x $y] -pin_size {0.024 0.36} \
      -force_to_die_boundary
  }
  for { set bit 0 } { $bit < 128 } { incr bit } {
    set top_bit [expr {128 * $slice + $bit}]
    foreach port {clin_data clout_data} {
      set x [lindex [pin_centre u_slice$slice "$port\[$bit\]"] 0]
      place_pin -pin_name "$port\[$top_bit\]" -layer M5 -location [list $x $y] \
        -pin_size {0.024 0.36} -force_to_die_boundary
    }
  }
}

# clock, reset, APB and test at the west end of the spine, clock in the middle
set spine_low [expr {$lower_y + $slice_height + 2.0}]
set spine_high [expr {$upper_y - 2.0}]
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]
place_pin -pin_name clk -layer M4 -location [list 0 $spine_middle] -pin_size {0.36 0.024} \
  -force_to_die_boundary
set west_pins {}
foreach pattern {pclk presetn rst_n apb_* test_mode scan_en scan_in* scan_out* mbist_*} {
  set group {}
  foreach port [get_ports $pattern] {
    lappend group [get_full_name $port]
  }
  lappend west_pins {*}[lsort -dictionary $group]
}
set pitch [expr {($spine_high - $spine_low) / ([llength $west_pins] + 1)}]
set index 0
foreach name $west_pins {
  incr index
  set y [expr {$spine_low + $index * $pitch}]
  if { abs($y - $spine_middle) < $pitch / 2.0 } {
    set y [expr {$y + $pitch / 2.0}]
  }
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.36 0.024} \
    -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 930 "port [$bterm getName] has no pin"
  }
}

source $::env(FLOW_SCRIPTS)/scan_replace.tcl
