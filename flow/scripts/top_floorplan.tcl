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

# clock in the middle of the north edge, over the channel between slices 5 and 6, on an M5 track
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [ord::dbu_to_microns [lindex [$m5_grid getGridPatternX 0] 0]]
set m5_pitch [ord::dbu_to_microns [lindex [$m5_grid getGridPatternX 0] 2]]
set channel_middle [expr {$margin_x + 2 * $slice_width + 1.5 * $channel}]
set clock_x [expr {$m5_origin + round(($channel_middle - $m5_origin) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_uy] -pin_size {0.024 0.36} \
  -force_to_die_boundary

# reset, APB and test at the west end of the spine
# The scan chains of the slices in the two east columns (slices 2, 3, 6 and 7) leave at the east
# end instead: from the west edge, the shift path into slice 7 spanned the die and missed setup by
# 158.1 ps at global route (run 5 of the top floorplan record).
set spine_low [expr {$lower_y + $slice_height + 2.0}]
set spine_high [expr {$upper_y - 2.0}]
set west_pins {}
set east_pins {}
foreach pattern {pclk presetn rst_n apb_* test_mode scan_en scan_in* scan_out* mbist_*} {
  set group {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if { [regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit] && $bit < 32 &&
         ($bit / 4) % 4 >= 2 } {
      lappend east_pins $name
    } else {
      lappend group $name
    }
  }
  lappend west_pins {*}[lsort -dictionary $group]
}
set east_pins [lsort -dictionary $east_pins]
foreach {names x} [list $west_pins 0 $east_pins $die_ux] {
  set pitch [expr {($spine_high - $spine_low) / ([llength $names] + 1)}]
  set index 0
  foreach name $names {
    incr index
    place_pin -pin_name $name -layer M4 -location [list $x [expr {$spine_low + $index * $pitch}]] \
      -pin_size {0.36 0.024} -force_to_die_boundary
  }
}
utl::info FLW 944 "spine pins: [llength $west_pins] on the west edge, [llength $east_pins] on the east edge"

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 930 "port [$bterm getName] has no pin"
  }
}

source $::env(FLOW_SCRIPTS)/scan_replace.tcl

# crossbar placed by destination
# Each input queue stands beside its source slice, and each output's multiplexer and registers
# beside its destination, so a cut across the spine carries each source bus once. The spine
# registers stay free and go where the bus needs them. The eight arbiters (grant, select and
# priority registers with their logic) stand together at the spine's centre: a request goes from
# its queue to the arbiter and the grant back in one cycle each, and with each arbiter beside its
# destination those paths spanned the spine (slice 4's request into output 7's arbiter -133.6 ps,
# output 4's grant into queue 7's entry gate -139.1 ps at global route, run 5 of the top floorplan
# record). From the centre each is half as long. Gates are found by their fan-in cones: a gate
# that feeds one input queue joins it, else one that feeds an arbiter joins the arbiters, else
# one that feeds one output joins that.
# Synthesis shares the destination decode between a queue's own target register and the
# request to that output, and the decode must stay with the queue, or the queue's own path
# runs to the output and back.
proc is_boundary { inst } {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "BLOCK" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

proc fanin_cone { seeds } {
  set cone [dict create]
  set nets [dict create]
  set pending $seeds
  for { set index 0 } { $index < [llength $pending] } { incr index } {
    set inst [lindex $pending $index]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [dict exists $nets $net] } {
        continue
      }
      dict set nets $net 1
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set source [$driver getInst]
      if { ![is_boundary $source] } {
        dict set cone [$source getName] $source
        lappend pending $source
      }
    }
  }
  return $cone
}

proc fanin_boundary { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    if { [is_boundary [$driver getInst]] } {
      lappend found [$driver getInst]
    } else {
      lappend found {*}[fanin_boundary [$driver getInst]]
    }
  }
  return $found
}

# the arbiters of the lower row's outputs (0 to 3) and of the upper row's (4 to 7)
proc arbiter_group { port } {
  return [expr {$port < 4 ? "arbiter_lower" : "arbiter_upper"}]
}

set registers [dict create]
set register_group [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_xbar/g_(input|output)\\\[([0-7])\\\]\.([a-z_]+)} $name -> side port stage] } {
    if { $side eq "output" && $stage in {grant_q above_q select_q} } {
      set side arbiter
    }
    dict lappend registers $side$port $inst
    dict set register_group $name [expr {$side eq "arbiter" ? [arbiter_group $port] : "$side$port"}]
  }
}

set cones [dict create]
dict for {key seeds} $registers {
  foreach name [dict keys [fanin_cone $seeds]] {
    dict lappend cones $name $key
  }
}

# A gate in more than one cone or in none, such as a bus buffer behind a head register or an
# inverter at a port, joins the group whose registers alone feed it.
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $register_group $name] } {
    if { ![string match *.spine_* $name] } {
      dict lappend members [dict get $register_group $name] $inst
    }
    continue
  }
  if { [string match u_token_alloc/* $name] } {
    dict lappend members allocator $inst
    continue
  }
  # The reset logic stays free: its core reset reaches every queue and the allocator in one
  # cycle, and from the west end that path spanned the die.
  if { [regexp {^u_(apb_regs|cfg_cdc|test_ctrl)/} $name] } {
    dict lappend members west $inst
    continue
  }
  if { ![string match u_xbar/* $name] || [is_boundary $inst] } {
    continue
  }
  set keys [expr {[dict exists $cones $name] ? [dict get $cones $name] : {}}]
  set outputs [lsearch -all -inline $keys output*]
  set inputs [lsearch -all -inline $keys input*]
  set arbiters [lsearch -all -inline $keys arbiter*]
  if { [llength $inputs] == 1 } {
    dict lappend members [lindex $inputs 0] $inst
  } elseif { [llength $arbiters] > 0 } {
    dict lappend members [arbiter_group [string range [lindex $arbiters 0] 7 end]] $inst
  } elseif { [llength $outputs] == 1 } {
    dict lappend members [lindex $outputs 0] $inst
  } else {
    set sources {}
    foreach register [fanin_boundary $inst] {
      set register_name [$register getName]
      if { [dict exists $register_group $register_name] } {
        lappend sources [dict get $register_group $register_name]
      }
    }
    set sources [lsort -unique $sources]
    if { [llength $sources] == 1 } {
      dict lappend members [lindex $sources 0] $inst
    }
  }
}

# fences
# Queues and outputs take bands along the slice edges. The allocator sits at the centre between
# the bands, and the APB side with the configuration crossing at the west end in the middle of
# the spine. Every fence is sized for its group's area at half fill, and the sides lie on the site
# grid, or the placement check finds cells astride them.
set fill 0.5
set site [[lindex [$block getRows] 0] getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set spine_bottom [expr {$lower_y + $slice_height}]
set spine_middle [expr {($spine_bottom + $upper_y) / 2.0}]
set band_bottom [expr {$core_ly + ceil(($spine_bottom + 1.0 - $core_ly) / $row_height) * $row_height}]
set band_top [expr {$core_ly + floor(($upper_y - 1.0 - $core_ly) / $row_height) * $row_height}]

proc group_area { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# a fence of one or more boxes {lx ly ux uy}, their sides moved inwards onto the site grid
proc make_fence_boxes { name insts boxes } {
  set block [ord::get_db_block]
  set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set box_area 0.0
  set text {}
  foreach box $boxes {
    lassign $box lx ly ux uy
    set lx [expr {$core_lx + ceil(($lx - $core_lx) / $site_width) * $site_width}]
    set ux [expr {$core_lx + floor(($ux - $core_lx) / $site_width) * $site_width}]
    odb::dbBox_create $region [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] \
      [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
    set box_area [expr {$box_area + ($ux - $lx) * ($uy - $ly)}]
    append text [format " (%.2f %.2f) (%.2f %.2f)" $lx $ly $ux $uy]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set area [group_area $insts]
  utl::info FLW 940 [format "fence %s: %d cells, %.0f um2 in%s, %.0f%%" $name \
    [llength $insts] $area $text [expr {100.0 * $area / $box_area}]]
}

proc make_fence { name insts lx ly ux uy } {
  make_fence_boxes $name $insts [list [list $lx $ly $ux $uy]]
}

proc band_height { insts width } {
  upvar 1 fill fill row_height row_height
  return [expr {ceil([group_area $insts] / ($width * $fill) / $row_height) * $row_height}]
}

# Each band is centred under its slice pins: the egress data for the input queue, the ingress
# data for the output.
set band_width 48.0
set lower_top 0.0
set upper_bottom $die_uy
for { set slice 0 } { $slice < 8 } { incr slice } {
  foreach side {input output} pin {xeg_data xin_data} {
    set insts [dict get $members $side$slice]
    set height [band_height $insts $band_width]
    set first [lindex [pin_centre u_slice$slice "$pin\[0\]"] 0]
    set last [lindex [pin_centre u_slice$slice "$pin\[127\]"] 0]
    set lx [expr {($first + $last) / 2.0 - $band_width / 2.0}]
    if { $slice < 4 } {
      make_fence ${side}_$slice $insts $lx $band_bottom [expr {$lx + $band_width}] \
        [expr {$band_bottom + $height}]
      set lower_top [expr {max($lower_top, $band_bottom + $height)}]
    } else {
      make_fence ${side}_$slice $insts $lx [expr {$band_top - $height}] [expr {$lx + $band_width}] \
        $band_top
      set upper_bottom [expr {min($upper_bottom, $band_top - $height)}]
    }
  }
}

# The allocator takes the height between the two rows of bands, less a channel on each side for
# the source buses and the spine registers, and the width that its area needs at that height.
# It is filled to 35% only. At half fill its ends, where its cells crowd towards the slices'
# token pins, overflowed global routing across the whole spine; at 40% (run 4 of the run record
# Top closure) global routing ended without overflow, but the detailed router's second pass left
# 18,692 violations on M2 to M4 over the allocator and the arbiters between its halves.
# The arbiters stand apart from it, so that the allocator's run logic at its centre is not cut
# in two: with the arbiters' box between the halves, legalization moved run-logic gates from
# the middle, where global placement had put them, to both sides of that box, and its loop lost
# 225 ps (-166.7 ps against +11.3 ps before legalization, at 30% fill; run 5). In one box the
# allocator placed at -63.2 ps at 35% and -117.9 ps at 30%, and both loaded the global routes
# over it alike (M2 62%, M4 65%, M6 55%, as at 40%), so 35% is kept.
set bus_channel 2.16
set allocator_fill 0.35
set insts [dict get $members allocator]
set ly [expr {$lower_top + $bus_channel}]
set uy [expr {$upper_bottom - $bus_channel}]
set width [expr {[group_area $insts] / ($allocator_fill * ($uy - $ly))}]
set centre [expr {$core_lx + round(($die_ux / 2.0 - $core_lx) / $site_width) * $site_width}]
make_fence allocator $insts [expr {$centre - $width / 2.0}] $ly [expr {$centre + $width / 2.0}] $uy

# The arbiters of each row's outputs take the height of that row's bands at the spine's centre,
# in the gap between the bands there, at 35% fill, with a channel to the bands on each side.
set arbiter_fill 0.35
foreach group {arbiter_lower arbiter_upper} {
  set insts [dict get $members $group]
  if { $group eq "arbiter_lower" } {
    set ly $band_bottom
    set uy $lower_top
  } else {
    set ly $upper_bottom
    set uy $band_top
  }
  set gap_lx $core_lx
  set gap_ux $die_ux
  foreach region [$block getRegions] {
    if { ![regexp {^(input|output)_[0-9]+$} [$region getName]] } {
      continue
    }
    foreach box [$region getBoundaries] {
      set box_ly [ord::dbu_to_microns [$box yMin]]
      set box_uy [ord::dbu_to_microns [$box yMax]]
      if { $box_uy <= $ly || $box_ly >= $uy } {
        continue
      }
      set box_lx [ord::dbu_to_microns [$box xMin]]
      set box_ux [ord::dbu_to_microns [$box xMax]]
      if { $box_ux <= $centre } {
        set gap_lx [expr {max($gap_lx, $box_ux)}]
      } elseif { $box_lx >= $centre } {
        set gap_ux [expr {min($gap_ux, $box_lx)}]
      } else {
        utl::error FLW 945 "band [$region getName] covers the spine's centre"
      }
    }
  }
  set arbiter_width [expr {$site_width * ceil([group_area $insts] / ($arbiter_fill * ($uy - $ly)) / $site_width)}]
  set lx [expr {$centre - $site_width * ceil($arbiter_width / 2.0 / $site_width)}]
  set ux [expr {$lx + $arbiter_width}]
  if { $lx < $gap_lx + $bus_channel || $ux > $gap_ux - $bus_channel } {
    utl::error FLW 946 "$group needs $arbiter_width um between the bands at the centre, which leave [expr {$gap_ux - $gap_lx}] um"
  }
  make_fence $group $insts $lx $ly $ux $uy
}

# The core reset register drives every queue, output and the allocator, clock-gate enables
# included, in one cycle. Left to the placer it stays by the synchronizers at the west end, so it
# is held at the centre, in the bus channel under the allocator.
set insts [list [$block findInst {u_reset/func_rst$_DFF_P_}]]
if { [lindex $insts 0] eq "NULL" } {
  utl::error FLW 943 "core reset register u_reset/func_rst not found"
}
set lx [expr {$die_ux / 2.0 - 2.0}]
make_fence reset $insts $lx $lower_top [expr {$lx + 4.0}] [expr {$lower_top + $bus_channel}]

set insts [dict get $members west]
set width 40.0
set height [band_height $insts $width]
set ly [expr {$core_ly + round(($spine_middle - $height / 2.0 - $core_ly) / $row_height) * $row_height}]
make_fence west $insts $core_lx $ly [expr {$core_lx + $width}] [expr {$ly + $height}]

# Exclusive regions that overlap leave the cells of both short of room, which detailed placement
# reports only as cells it cannot place.
set regions [$block getRegions]
foreach region $regions {
  foreach other [lrange $regions [expr {[lsearch $regions $region] + 1}] end] {
    foreach box [$region getBoundaries] {
      foreach other_box [$other getBoundaries] {
        if { [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
             [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin] } {
          utl::error FLW 942 "fences [$region getName] and [$other getName] overlap"
        }
      }
    }
  }
}
