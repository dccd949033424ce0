set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set centre_x [expr {$die_ux / 2.0}]

# sram columns
# Each bank is two macros stacked, 84 um tall. The column starts 44 rows above the core edge,
# which puts the macro M4 pins on M4 tracks (row 0.27, track 0.048).
# The upper macro's lowest pin (rd_out[0]) lies 48 nm above its edge, and the lower macro's M4
# blockage is wide metal, which needs 72 nm, so abutted macros leave that pin without a legal
# access. The gap between them is a whole number of M4 tracks, so the upper pins stay on tracks.
proc place_bank { name x y orient } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] != "fakeram_256x64" } {
    utl::error FLW 901 "no fakeram_256x64 instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

set macro [[$block findInst u_xbuf/u_bank0_lo/u_macro] getMaster]
set macro_width [ord::dbu_to_microns [$macro getWidth]]
set macro_height [ord::dbu_to_microns [$macro getHeight]]
set column_y [expr {$core_ly + 44 * 0.27}]
set west_x $core_lx
set east_x [expr {$core_ux - $macro_width}]
set upper_y [expr {$column_y + $macro_height + $::env(SLICE_MACRO_GAP)}]
place_bank u_xbuf/u_bank0_lo/u_macro $west_x $column_y MY
place_bank u_xbuf/u_bank0_hi/u_macro $west_x $upper_y MY
place_bank u_xbuf/u_bank1_lo/u_macro $east_x $column_y R0
place_bank u_xbuf/u_bank1_hi/u_macro $east_x $upper_y R0

# keep-out around every macro; rows are cut to the same margin by the tapcell step
set halo_dbu [ord::microns_to_dbu $::env(SLICE_MACRO_HALO)]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# pins
# Every pin is placed here and fixed, so the flow's own pin placer leaves them alone.
proc spread_pins { names layer edge from to } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set pitch [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.024 0.36} \
      -force_to_die_boundary
    incr index
  }
}

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# clock at the centre of the spine edge
place_pin -pin_name clk -layer M5 -location [list $centre_x $die_uy] -pin_size {0.024 0.36} \
  -force_to_die_boundary

# spine edge: egress and requests west of the clock, ingress and grants east of it, and
# reset, configuration, status and test in the middle
set egress [port_names {xeg_valid xeg_last xeg_dest* xeg_token* xeg_bank xeg_data* xeg_credit
  tok_req_*}]
set middle_west [port_names {rst_n slice_id* cfg_valid cfg_capacity* test_mode scan_en scan_in*}]
set middle_east [port_names {stat_in_flits* stat_out_flits* mbist_* scan_out*}]
set ingress [port_names {xin_valid xin_last xin_token* xin_bank xin_data* tok_gnt_*
  rel_valid}]
spread_pins $egress M5 north [expr {$centre_x - 46.0}] [expr {$centre_x - 8.0}]
spread_pins $middle_west M5 north [expr {$centre_x - 8.0}] [expr {$centre_x - 0.5}]
spread_pins $middle_east M5 north [expr {$centre_x + 0.5}] [expr {$centre_x + 8.0}]
spread_pins $ingress M5 north [expr {$centre_x + 8.0}] [expr {$centre_x + 46.0}]

# outer edge: cluster link in under the send side, cluster link out under the receive side
set link_in [port_names {clin_valid clin_ready clin_last clin_data*}]
set link_out [port_names {clout_valid clout_ready clout_last clout_data*}]
spread_pins $link_in M5 south [expr {$centre_x - 50.0}] [expr {$centre_x - 1.0}]
spread_pins $link_out M5 south [expr {$centre_x + 1.0}] [expr {$centre_x + 50.0}]

# return bus
# Bit i of l2r_in and l2r_out share one M6 track, so the bus crosses every slice and channel
# straight. Tracks under the M6 power straps are skipped (the strap offset is to the first
# strap's centre line).
set m6_width $::env(SLICE_M6_WIDTH)
set m6_spacing $::env(SLICE_M6_SPACING)
set m6_pitch $::env(SLICE_M6_PITCH)
set m6_offset $::env(SLICE_M6_OFFSET)
set track_pitch 0.064
set track_offset 0.016
set clearance [expr {0.032 + 0.016}]
set free_tracks {}
set strap_start [expr {$core_ly + $m6_offset - $m6_width / 2}]
set strap_end [expr {2 * $m6_width + $m6_spacing}]
for { set track $track_offset } { $track < $core_uy - 1.0 } { set track [expr {$track + $track_pitch}] } {
  if { $track < $core_ly + 1.0 } {
    continue
  }
  set strap_phase [expr {fmod($track - $strap_start + 100 * $m6_pitch, $m6_pitch)}]
  if { $strap_phase > $strap_end + $clearance && $strap_phase < $m6_pitch - $clearance } {
    lappend free_tracks $track
  }
}
set bus_width [llength [get_ports l2r_in*]]
set step [expr {[llength $free_tracks] / double($bus_width)}]
if { $step < 2.0 } {
  utl::error FLW 902 "[llength $free_tracks] free M6 tracks for $bus_width return bus bits"
}
for { set bit 0 } { $bit < $bus_width } { incr bit } {
  set y [lindex $free_tracks [expr {int($bit * $step)}]]
  place_pin -pin_name "l2r_in\[$bit\]" -layer M6 -location [list 0 $y] -pin_size {0.36 0.032} \
    -force_to_die_boundary
  place_pin -pin_name "l2r_out\[$bit\]" -layer M6 -location [list $die_ux $y] \
    -pin_size {0.36 0.032} -force_to_die_boundary
}

# every port must have a place now
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 903 "port [$bterm getName] has no pin"
  }
}

source $::env(FLOW_SCRIPTS)/scan_replace.tcl
