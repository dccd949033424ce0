source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
set supply 0.63
set sram_power 0.004

# logic power of the virus pattern
# Every input toggles each cycle and the timer carries that through the registers. Without
# placement there is no wire load, so this is an estimate.
set_power_activity -input -activity 1.0
set design [sta::design_power [sta::cmd_scene]]
set macro_model [lindex $design 19]
set logic_power [expr {[lindex $design 3] - $macro_model}]

# spread the logic uniformly over the rows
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
# A cell that would overhang the end of its row goes to the next row, so that every supply pin
# lands on a rail; the spacing keeps 2% of the row length spare for that.
set spacing [expr {0.98 * $row_length / [llength $cells]}]
set cell_power [expr {$logic_power / [llength $cells]}]
set index 0
set position [expr {$spacing / 2.0}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  while { $index < [llength $cells] } {
    set inst [lindex $cells $index]
    set x [expr {[$box xMin] + $site * int($position / $site)}]
    if { $x + [[$inst getMaster] getWidth] > [$box xMax] } {
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    set_pdnsim_inst_power -inst [$inst getName] -power $cell_power
    set position [expr {$position + $spacing}]
    incr index
  }
  set position [expr {max($position - [$box dx], 0.0)}]
}
if { $index < [llength $cells] } {
  utl::error FLW 940 "[expr {[llength $cells] - $index}] cells found no place in the rows"
}

set sram_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    incr sram_count
  }
}

# grid alone, fed over the M6 supply pins as at the top
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set total_power [expr {$logic_power + $sram_count * $sram_power}]
puts [format "ir estimate: logic %.1f mW over %d cells, %d SRAMs at %.1f mW, total %.1f mW" \
  [expr {$logic_power * 1e3}] [llength $cells] $sram_count [expr {$sram_power * 1e3}] \
  [expr {$total_power * 1e3}]]
foreach net {VDD VSS} {
  set voltages $::env(REPORTS_DIR)/ir_estimate_$net.csv
  analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
  set worst 0.0
  set stream [open $voltages r]
  gets $stream
  while { [gets $stream line] >= 0 } {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net == "VDD" ? $supply - $volts : $volts}]
    if { $drop > $worst } {
      set worst $drop
    }
  }
  close $stream
  puts [format "ir estimate %s: worst drop %.2f mV, %.3f%% of %.2f V at virus power, %.3f%% at 1.25 times" \
    $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $supply \
    [expr {125 * $worst / $supply}]]
}
