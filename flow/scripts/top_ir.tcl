source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
set supply 0.63

# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021). Sign-off
# takes 0.01 kohm/um at the minimum width on both, above the extraction rules' 8.4e-3 and 8.9e-3.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# grid under study
if { [env_var_exists_and_non_empty TOP_IR_PDN] } {
  pdngen -ripup
  source $::env(TOP_IR_PDN)
  pdngen
  puts "ir estimate: grid rebuilt from $::env(TOP_IR_PDN)"
}

# logic power of the virus pattern
# Every top input and every slice output toggles each cycle, as in the sustained run with
# inverting data. There is no wire load before placement, so this is an estimate.
set_power_activity -input -activity 1.0
set_power_activity -pins [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"] \
  -activity 1.0
set design [sta::design_power [sta::cmd_scene]]
set logic_power [expr {[lindex $design 3] - [lindex $design 19]}]

# spread the top logic uniformly over its rows
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$master isEndCap] && [$master getType] != "CORE_WELLTAP" } {
    lappend cells $inst
  }
}
set row_length 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_length [expr {$row_length + [$box dx]}]
}
set spacing [expr {double($row_length) / [llength $cells]}]
set cell_power [expr {$logic_power / [llength $cells]}]
set index 0
set position [expr {$spacing / 2.0}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  while { $position < [$box dx] && $index < [llength $cells] } {
    set inst [lindex $cells $index]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + $site * int($position / $site)}] [$box yMin]
    $inst setPlacementStatus PLACED
    set_pdnsim_inst_power -inst [$inst getName] -power $cell_power
    set position [expr {$position + $spacing}]
    incr index
  }
  set position [expr {$position - [$box dx]}]
}

# slice share
# Each slice draws its own estimate at virus power (logic 36.6 mW and four SRAMs at 4 mW). Its
# M6 supply pins are drawn in as straps, and the current enters them at the vias from M7, in
# equal parts. The slice pins are taken off the nets, because the analysis would otherwise join
# all the nodes of a block pin to one point and so short the straps of a slice together.
set slice_power 0.0526
set tap_lef $::env(OBJECTS_DIR)/top_ir_taps.lef
set stream [open $tap_lef w]
puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net_name use} {VDD POWER VSS GROUND} {
  puts $stream "MACRO TOP_IR_TAP_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.544 BY 0.288 ;"
  puts $stream "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $stream "        RECT 0 0 0.544 0.288 ;\n    END\n  END $net_name\nEND TOP_IR_TAP_$net_name"
}
puts $stream "END LIBRARY"
close $stream
read_lef -library $tap_lef

set strap_layer [[ord::get_db_tech] findLayer M6]
set via_layer [[ord::get_db_tech] findLayer M7]
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "twr_slice" } {
    lappend slices $inst
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        continue
      }
      set via [$wire getBlockVia]
      if { $via == "NULL" } {
        set via [$wire getTechVia]
      }
      if { [$via getBottomLayer] == $strap_layer && [$via getTopLayer] == $via_layer } {
        lappend vias [expr {([$wire xMin] + [$wire xMax]) / 2}] \
          [expr {([$wire yMin] + [$wire yMax]) / 2}]
      }
    }
  }

  set tap_master [[ord::get_db] findMaster TOP_IR_TAP_$net_name]
  set strap_wire [odb::dbSWire_create $net ROUTED]
  set tap_count($net_name) 0
  foreach slice $slices {
    set iterm [$slice findITerm $net_name]
    set bounds [$slice getBBox]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$slice getOrient] == "MX" } {
          set y0 [expr {[$bounds yMax] - [$box yMax]}]
          set y1 [expr {[$bounds yMax] - [$box yMin]}]
        } else {
          set y0 [expr {[$bounds yMin] + [$box yMin]}]
          set y1 [expr {[$bounds yMin] + [$box yMax]}]
        }
        odb::dbSBox_create $strap_wire $strap_layer [expr {[$bounds xMin] + [$box xMin]}] $y0 \
          [expr {[$bounds xMin] + [$box xMax]}] $y1 STRIPE
      }
    }
    $iterm disconnect

    # tap pin centred on the via
    set taps {}
    foreach {x y} $vias {
      if { $x > [$bounds xMin] && $x < [$bounds xMax] && $y > [$bounds yMin] \
        && $y < [$bounds yMax] } {
        lappend taps [list [expr {$x - [ord::microns_to_dbu 0.272]}] \
          [expr {$y - [ord::microns_to_dbu 0.144]}]]
      }
    }
    set tap_power [expr {$slice_power / [llength $taps]}]
    set index 0
    foreach tap $taps {
      set tap_inst [odb::dbInst_create $block $tap_master \
        "ir_tap_${net_name}_[$slice getName]_$index"]
      $tap_inst setLocation {*}$tap
      $tap_inst setPlacementStatus FIRM
      [$tap_inst findITerm $net_name] connect $net
      set_pdnsim_inst_power -inst [$tap_inst getName] -power $tap_power
      incr index
    }
    incr tap_count($net_name) [llength $taps]
  }
}

# bumps
# 20 um pads on a 50 um lattice from 25 um, VDD and VSS in a checkerboard with VDD at the
# lower-left corner. Each pad becomes pin shapes on the M9 straps of its net under it, so the
# grid is fed there and nowhere else.
set pitch 50.0
set offset 25.0
set pad 20.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bump_layer [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] == $bump_layer } {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set bumps($net_name) 0
  set feeds($net_name) 0
  for { set row 0 } { $offset + $row * $pitch + $pad / 2 <= $die_height } { incr row } {
    for { set column 0 } { $offset + $column * $pitch + $pad / 2 <= $die_width } { incr column } {
      if { (($row + $column) % 2 == 0) != ($net_name == "VDD") } {
        continue
      }
      set x [expr {$offset + $column * $pitch}]
      set y [expr {$offset + $row * $pitch}]
      set pad_box [list [ord::microns_to_dbu [expr {$x - $pad / 2}]] \
        [ord::microns_to_dbu [expr {$y - $pad / 2}]] [ord::microns_to_dbu [expr {$x + $pad / 2}]] \
        [ord::microns_to_dbu [expr {$y + $pad / 2}]]]
      set bpin [odb::dbBPin_create $bterm]
      foreach strap $straps {
        set x0 [expr {max([lindex $strap 0], [lindex $pad_box 0])}]
        set y0 [expr {max([lindex $strap 1], [lindex $pad_box 1])}]
        set x1 [expr {min([lindex $strap 2], [lindex $pad_box 2])}]
        set y1 [expr {min([lindex $strap 3], [lindex $pad_box 3])}]
        if { $x0 < $x1 && $y0 < $y1 } {
          odb::dbBox_create $bpin $bump_layer $x0 $y0 $x1 $y1
          incr feeds($net_name)
        }
      }
      $bpin setPlacementStatus FIRM
      incr bumps($net_name)
    }
  }
}

set total_power [expr {$logic_power + [llength $slices] * $slice_power}]
puts [format "ir estimate: top logic %.1f mW over %d cells, %d slices at %.1f mW, total %.1f mW" \
  [expr {$logic_power * 1e3}] [llength $cells] [llength $slices] [expr {$slice_power * 1e3}] \
  [expr {$total_power * 1e3}]]
puts [format "ir estimate: slice current enters at %d VDD and %d VSS vias" $tap_count(VDD) \
  $tap_count(VSS)]
puts [format "ir estimate: %d VDD and %d VSS bumps, %d and %d strap feeds" $bumps(VDD) \
  $bumps(VSS) $feeds(VDD) $feeds(VSS)]

# Both rails are judged against the locked limit of 2.0% at virus power, and the design target
# of 1.2% is reported beside it.
set limit 0.020
set target 0.012
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failed {}
foreach net {VDD VSS} {
  set voltages $::env(REPORTS_DIR)/top_ir_$net.csv
  analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
  set worst 0.0
  set where ""
  set stream [open $voltages r]
  gets $stream
  while { [gets $stream line] >= 0 } {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net == "VDD" ? $supply - $volts : $volts}]
    if { $drop > $worst } {
      set worst $drop
      set where [lrange $fields 0 4]
    }
  }
  close $stream
  set percent [expr {100 * $worst / $supply}]
  puts [format "ir estimate %s: worst drop %.2f mV, %.3f%% of %.2f V at virus power, %s" $net \
    [expr {$worst * 1e3}] $percent $supply [format "%.3f%% at 1.25 times" [expr {1.25 * $percent}]]]
  puts "ir estimate $net: worst at [join $where { }]"
  if { $worst > $limit * $supply } {
    lappend failed $net
  } elseif { $worst > $target * $supply } {
    puts "ir estimate $net: over the design target of [expr {100 * $target}]%"
  }

  # drop of each layer in 5 um bins, from the heat map, which only the GUI fills (offscreen Qt)
  if { ![gui::enabled] } {
    continue
  }
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop GridX 5
  gui::set_heatmap IRDrop GridY 5
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    set map $::env(REPORTS_DIR)/top_ir_${net}_$layer.csv
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $map
    set worst 0.0
    set where ""
    set stream [open $map r]
    gets $stream
    while { [gets $stream line] >= 0 } {
      lassign [split $line ,] x0 y0 x1 y1 value
      set key [expr {int($x0 / 5)}],[expr {int($y0 / 5)}]
      if { ![info exists bins($net,$key)] || $value > $bins($net,$key) } {
        set bins($net,$key) $value
      }
      if { $value > $worst } {
        set worst $value
        set where "$x0,$y0"
      }
    }
    close $stream
    puts [format "ir estimate %s %s: worst %.2f mV in the bin at %s" $net $layer $worst $where]
  }
}

# drop map
# Worst drop over the layers in each 5 um bin, VDD above VSS, green at 0, yellow at 1% and red
# from the 2% limit up. Tcl writes the PNG itself, because the offscreen GUI saves no image.
proc png_chunk { type data } {
  set body [encoding convertto ascii $type]$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

if { [gui::enabled] } {
  set scale 4
  set columns [expr {int(ceil($die_width / 5))}]
  set rows [expr {int(ceil($die_height / 5))}]
  set image ""
  foreach net {VDD VSS} {
    for { set row [expr {$rows - 1}] } { $row >= 0 } { incr row -1 } {
      set pixels {}
      for { set column 0 } { $column < $columns } { incr column } {
        set pixel {255 255 255}
        if { [info exists bins($net,$column,$row)] } {
          set level [expr {min($bins($net,$column,$row) / (1e3 * $limit * $supply), 1.0)}]
          set pixel [list [expr {int(255 * min(1.0, 2 * $level))}] \
            [expr {int(255 * min(1.0, 2 - 2 * $level))}] 0]
        }
        lappend pixels {*}[concat {*}[lrepeat $scale $pixel]]
      }
      append image [string repeat [binary format cc* 0 $pixels] $scale]
    }
    if { $net == "VDD" } {
      set blank [binary format cc* 0 [lrepeat [expr {3 * $columns * $scale}] 255]]
      append image [string repeat $blank [expr {2 * $scale}]]
    }
  }
  set stream [open $::env(REPORTS_DIR)/top_ir_estimate.png wb]
  puts -nonewline $stream [binary format c8 {137 80 78 71 13 10 26 10}]
  puts -nonewline $stream [png_chunk IHDR [binary format IIccccc [expr {$columns * $scale}] \
    [expr {(2 * $rows + 2) * $scale}] 8 2 0 0 0]]
  puts -nonewline $stream [png_chunk IDAT [zlib compress $image 9]]
  puts -nonewline $stream [png_chunk IEND ""]
  close $stream
}

if { [llength $failed] > 0 } {
  error "ir estimate: [join $failed { and }] over the limit of [expr {100 * $limit}]%"
}
