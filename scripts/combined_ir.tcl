source $::env(SCRIPTS_DIR)/util.tcl
set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set scale $::env(IR_SCALE)
file mkdir $out

# The drop is solved in a session of its own without Liberty, because the solver adds the
# timer's power of every cell to the power set here, which would count the logic twice.
if { $::env(IR_STEP) == "power" } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if { $::env(IR_STEP) == "power" } {
  read_sdc $::env(IR_SDC)
  set sram_power $::env(IR_SRAM_POWER)

  # The platform gives M8 and M9 no resistance (PSM-0021). They take the extraction rules'
  # values, and the check stops if the units came out other than about 0.35 ohm a square.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set stream [open $out/${level}_layers.txt w]
  foreach name {M8 M9} {
    set ohms [[$tech findLayer $name] getResistance]
    if { $ohms < 0.2 || $ohms > 0.5 } {
      error "combined ir: $name has $ohms ohm a square after set_layer_rc"
    }
    puts $stream "$name $ohms"
  }
  close $stream

  # wire load
  if { [env_var_exists_and_non_empty IR_SPEF] } {
    read_spef $::env(IR_SPEF)
    puts "combined ir $level: parasitics from $::env(IR_SPEF)"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "combined ir $level: parasitics estimated from placement"
  }

  # virus activity
  # With a workload file, every net takes the toggles and high time that the bench's sustained
  # run gave it over the measured window. Without one, every input toggles each cycle, and at the
  # top every slice output too, as in the grid-only runs.
  if { [env_var_exists_and_non_empty IR_ACTIVITY] } {
    set stream [open $::env(IR_ACTIVITY) r]
    gets $stream header
    if { ![regexp {cycles (\d+) samples (\d+)} $header -> cycles samples] } {
      error "combined ir: $::env(IR_ACTIVITY) starts without its window"
    }
    gets $stream
    # The simulator keeps an escaped name's backslash and closing space.
    while { [gets $stream line] >= 0 } {
      lassign [split $line ,] name toggles high
      set counts([string trim [string map {\\ {}} $name]]) [list $toggles $high]
    }
    close $stream
    set clock [get_clocks clk]
    set annotated 0
    set missing {}
    foreach net [$block getNets] {
      if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
        continue
      }
      set name [string map {\\ {}} [$net getName]]
      set drivers {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend drivers [[sta::find_instance [[$iterm getInst] getName]] find_pin \
            [[$iterm getMTerm] getName]]
        }
      }
      set ports {}
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          lappend ports [get_ports [string map {\\ {}} [$bterm getName]]]
        }
      }
      if { [llength $drivers] + [llength $ports] == 0 } {
        continue
      }
      if { ![info exists counts($name)] } {
        lappend missing $name
        continue
      }
      lassign $counts($name) toggles high
      set activity [expr {double($toggles) / $cycles}]
      set duty [expr {double($high) / $samples}]
      if { [llength $drivers] > 0 } {
        set_power_activity -pins $drivers -activity $activity -duty $duty -clock $clock
      }
      if { [llength $ports] > 0 } {
        set_power_activity -input_ports $ports -activity $activity -duty $duty -clock $clock
      }
      incr annotated
    }
    puts [format "combined ir %s: workload activity over %d cycles on %d nets, %d driven nets not in %s" \
      $level $cycles $annotated [llength $missing] $::env(IR_ACTIVITY)]
    if { [llength $missing] > 0.01 * $annotated } {
      error "combined ir: [llength $missing] nets have no activity, such as [lindex $missing 0]"
    }
  } else {
    set_power_activity -input -activity 1.0
    if { $level == "top" } {
      set_power_activity -pins [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"] \
        -activity 1.0
    }
  }
  set scene [sta::cmd_scene]

  # clock buffers and gates drive a net of the clock network
  foreach net [sta::find_all_clk_nets] {
    set clock_nets([$net getName]) 1
  }
  puts "combined ir $level: [array size clock_nets] clock nets"

  # instance table with the power at the scaled virus figure
  set table [open $out/${level}_instances.csv w]
  puts $table "name,master,x0,y0,x1,y1,power,load,clock"
  set logic_power 0.0
  set sram_count 0
  set slices {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if { [$master getName] == "twr_slice" } {
      lappend slices $inst
      continue
    }
    set signals 0
    set clock 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
        incr signals
      }
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" \
        && [info exists clock_nets([[$iterm getNet] getName])] } {
        set clock 1
      }
    }
    if { [$master getName] == "fakeram_256x64" } {
      set power $sram_power
      incr sram_count
      set clock 0
    } elseif { $signals > 0 } {
      # a cell without a Liberty view would count no power
      if { [sta::find_liberty_cell [$master getName]] == "NULL" } {
        error "combined ir: $name is a [$master getName], which has no Liberty view"
      }
      set power [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
      set logic_power [expr {$logic_power + $power}]
    } else {
      set power 0.0
    }
    set box [$inst getBBox]
    puts $table [format "%s,%s,%.4f,%.4f,%.4f,%.4f,%.6e,%d,%d" $name [$master getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] \
      [expr {$scale * $power}] [expr {$signals > 0}] $clock]
  }
  close $table

  set die [$block getDieArea]
  set stream [open $out/${level}_die.txt w]
  puts $stream "[ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
  close $stream
  set total_power [expr {$logic_power + $sram_count * $sram_power}]
  puts [format "combined ir %s: logic %.2f mW, %d SRAMs at %.1f mW, total %.2f mW at virus power" \
    $level [expr {1e3 * $logic_power}] $sram_count [expr {1e3 * $sram_power}] \
    [expr {1e3 * $total_power}]]
  if { $level == "slice" } {
    set stream [open $out/slice_power.txt w]
    puts $stream $total_power
    close $stream
  } else {
    set stream [open $out/top_slices.csv w]
    puts $stream "name,orient,x0,y0,x1,y1"
    foreach slice $slices {
      set box [$slice getBBox]
      puts $stream [format "%s,%s,%.4f,%.4f,%.4f,%.4f" [$slice getName] [$slice getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    close $stream
  }
  exit
}

# analysis step
set stream [open $out/${level}_layers.txt r]
while { [gets $stream line] >= 0 } {
  [$tech findLayer [lindex $line 0]] setResistance [lindex $line 1]
}
close $stream

# grid under trial
if { $level == "top" && [env_var_exists_and_non_empty IR_PDN] } {
  pdngen -ripup
  source $::env(IR_PDN)
  pdngen
  puts "combined ir top: grid rebuilt from $::env(IR_PDN)"
}

set scene [sta::cmd_scene]
set stream [open $out/${level}_instances.csv r]
gets $stream
set count 0
while { [gets $stream line] >= 0 } {
  set fields [split $line ,]
  set power [lindex $fields 6]
  if { $power > 0.0 } {
    set inst [$block findInst [lindex $fields 0]]
    if { $inst == "NULL" } {
      error "combined ir: no instance [lindex $fields 0]"
    }
    psm::set_inst_power $inst $scene $power
    incr count
  }
}
close $stream
puts "combined ir $level: $count instances draw current"
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "twr_slice" } {
    lappend slices $inst
  }
}

if { $level == "top" } {
  set stream [open $::env(IR_SLICE_POWER) r]
  set slice_power [string trim [read $stream]]
  close $stream

  # slice current at the slice supply pins
  # The slice M6 pins become straps of the top net and each slice is taken off the net, because
  # the analysis joins all nodes of a block pin into one and would short the slice straps
  # together. The slice current enters at the M7 vias onto those straps, each via taking the
  # power of the slice cells nearest to it.
  set tap_lef $out/combined_ir_taps.lef
  set stream [open $tap_lef w]
  puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach {net_name use} {VDD POWER VSS GROUND} {
    puts $stream "MACRO COMBINED_IR_TAP_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.544 BY 0.288 ;"
    puts $stream "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $stream "        RECT 0 0 0.544 0.288 ;\n    END\n  END $net_name\nEND COMBINED_IR_TAP_$net_name"
  }
  puts $stream "END LIBRARY"
  close $stream
  read_lef -library $tap_lef

  set strap_layer [$tech findLayer M6]
  set via_layer [$tech findLayer M7]
  set vias_file $out/top_vias.csv
  set stream [open $vias_file w]
  puts $stream "slice,orient,net,x,y,local_x,local_y"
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
    set strap_wire [odb::dbSWire_create $net ROUTED]
    foreach slice $slices {
      set bounds [$slice getBBox]
      set iterm [$slice findITerm $net_name]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if { [[$box getTechLayer] getName] != "M6" } {
            continue
          }
          if { [$slice getOrient] == "MX" } {
            set y0 [expr {[$bounds yMax] - [$box yMax]}]
            set y1 [expr {[$bounds yMax] - [$box yMin]}]
          } elseif { [$slice getOrient] == "R0" } {
            set y0 [expr {[$bounds yMin] + [$box yMin]}]
            set y1 [expr {[$bounds yMin] + [$box yMax]}]
          } else {
            error "combined ir: [$slice getName] has orientation [$slice getOrient]"
          }
          odb::dbSBox_create $strap_wire $strap_layer [expr {[$bounds xMin] + [$box xMin]}] $y0 \
            [expr {[$bounds xMin] + [$box xMax]}] $y1 STRIPE
        }
      }
      $iterm disconnect
      foreach {x y} $vias {
        if { $x > [$bounds xMin] && $x < [$bounds xMax] && $y > [$bounds yMin] \
          && $y < [$bounds yMax] } {
          set local_y [expr {[$slice getOrient] == "MX" ? [$bounds yMax] - $y : $y - [$bounds yMin]}]
          puts $stream [format "%s,%s,%s,%.4f,%.4f,%.4f,%.4f" [$slice getName] [$slice getOrient] \
            $net_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
            [ord::dbu_to_microns [expr {$x - [$bounds xMin]}]] [ord::dbu_to_microns $local_y]]
        }
      }
    }
  }
  close $stream

  # share of the slice power for each via, from the slice's own cell power
  set taps_file $out/top_taps.csv
  exec $::env(IR_PYTHON) $::env(IR_HELPER) taps --vias $vias_file \
    --cells $::env(IR_SLICE_CELLS) --power $slice_power --scale $scale --out $taps_file
  set stream [open $taps_file r]
  gets $stream
  set tap_count 0
  while { [gets $stream line] >= 0 } {
    lassign [split $line ,] tap_name net_name x y power
    set tap_inst [odb::dbInst_create $block [[ord::get_db] findMaster COMBINED_IR_TAP_$net_name] \
      $tap_name]
    $tap_inst setLocation [expr {[ord::microns_to_dbu $x] - [ord::microns_to_dbu 0.272]}] \
      [expr {[ord::microns_to_dbu $y] - [ord::microns_to_dbu 0.144]}]
    $tap_inst setPlacementStatus FIRM
    [$tap_inst findITerm $net_name] connect [$block findNet $net_name]
    psm::set_inst_power $tap_inst $scene $power
    incr tap_count
  }
  close $stream
  puts [format "combined ir top: %d slices at %.2f mW, %d vias take their current" \
    [llength $slices] [expr {1e3 * $slice_power}] $tap_count]
  if { [llength $slices] == 0 || $tap_count == 0 } {
    error "combined ir: no slice current was placed"
  }

  # bumps
  # Each pad of the lattice becomes pin shapes on the M9 straps of its net under it, so the grid
  # is fed there and nowhere else. The block pins are taken off their nets first.
  set pad [ord::microns_to_dbu $::env(IR_PAD)]
  set bump_layer [$tech findLayer M9]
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
    if { $bterm == "" } {
      set bterm [odb::dbBTerm_create $net combined_ir_$net_name]
    }
    set bumps($net_name) 0
    set feeds($net_name) 0
    set stream [open $::env(IR_BUMPS) r]
    while { [gets $stream line] >= 0 } {
      lassign [split $line ,] bump_net layer x y
      if { $bump_net != $net_name } {
        continue
      }
      if { $layer != "M9" } {
        error "combined ir: bump of $net_name on $layer, only M9 is handled"
      }
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]
      set pad_box [list [expr {$x - $pad / 2}] [expr {$y - $pad / 2}] [expr {$x + $pad / 2}] \
        [expr {$y + $pad / 2}]]
      set bpin [odb::dbBPin_create $bterm]
      set count 0
      foreach strap $straps {
        set x0 [expr {max([lindex $strap 0], [lindex $pad_box 0])}]
        set y0 [expr {max([lindex $strap 1], [lindex $pad_box 1])}]
        set x1 [expr {min([lindex $strap 2], [lindex $pad_box 2])}]
        set y1 [expr {min([lindex $strap 3], [lindex $pad_box 3])}]
        if { $x0 < $x1 && $y0 < $y1 } {
          odb::dbBox_create $bpin $bump_layer $x0 $y0 $x1 $y1
          incr count
        }
      }
      if { $count == 0 } {
        error "combined ir: the $net_name bump at [ord::dbu_to_microns $x],\
          [ord::dbu_to_microns $y] lies on no M9 strap of its net"
      }
      $bpin setPlacementStatus FIRM
      incr bumps($net_name)
      incr feeds($net_name) $count
    }
    close $stream
    puts [format "combined ir top: %d %s bumps feed %d strap pieces" $bumps($net_name) $net_name \
      $feeds($net_name)]
  }
}

# drop at the scaled power
# The slice is fed over its own pins on their top layer (M6), the top at its bumps.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $out/${level}_$net.csv
}
