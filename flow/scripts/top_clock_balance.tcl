# top registers padded to the slice registers' mean arrival
set block [ord::get_db_block]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

proc twr_update_timing { } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

source $::env(FLOW_SCRIPTS)/top_clock_units.tcl

set insertion [twr_slice_insertion]
set slice_pins {}
foreach entry $::twr_slice_clk_pins {
  lappend slice_pins [lindex $entry 0]/clk
}

# units on clk: each leaf driver and each clock gate, with the column buffer above them
set units [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^clk_(leaf|gate)\d+$} $name -> kind] } {
    set column [[[[[$inst findITerm A] getNet] getFirstOutput] getInst] getName]
    if { $kind eq "leaf" } {
      dict set units $name [dict create pin [$inst findITerm A] column $column pads {} clock clk \
        registers [twr_registers_below [[$inst findITerm Y] getNet]]]
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set gate [$iterm getInst]
        dict set units [$gate getName] [dict create pin $iterm column $column pads {} clock clk \
          registers [twr_registers_below [[$gate findITerm GCLK] getNet]]]
      }
    }
  }
}

# The gates and the leaf driver of pclk are brought to the latest of them. No slice is on pclk,
# so they need only match each other.
set pclk_leaf [$block findInst pclk_leaf]
if { $pclk_leaf ne "NULL" } {
  dict set units pclk_leaf [dict create pin [$pclk_leaf findITerm A] column "" pads {} clock pclk \
    registers [twr_registers_below [[$pclk_leaf findITerm Y] getNet]]]
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if { [llength $clocks] && [get_name [lindex $clocks 0]] eq "pclk" } {
      dict set units [$inst getName] [dict create pin [$inst findITerm CLK] column "" pads {} clock pclk \
        registers [twr_registers_below [[$inst findITerm GCLK] getNet]]]
    }
  }
}

set step [lindex [dict get $::twr_pad_delays BUFx2_ASAP7_75t_L] 0]

lassign [twr_measure $units $slice_pins $insertion] pins target errors
puts [format "slice pins at %.1f ps (fast %.1f), target %.1f ps (fast %.1f)" [dict get $pins slow] \
  [dict get $pins fast] [dict get $target slow] [dict get $target fast]]

# Pads shared by a column go ahead of its column buffer, as many as its earliest-reaching unit
# allows, so that its clusters keep more of their path in common.
set columns [dict create]
dict for {name unit} $units {
  set error [dict get $errors $name slow]
  set column [dict get $unit column]
  if { $column eq "" } {
    continue
  }
  if { ![dict exists $columns $column] || $error < [dict get $columns $column] } {
    dict set columns $column $error
  }
}
dict for {column error} $columns {
  set count [expr { int(floor($error / $step)) }]
  for { set i 0 } { $i < $count } { incr i } {
    twr_pad_input [[$block findInst $column] findITerm A] BUFx2_ASAP7_75t_L
  }
  puts "$column: $count shared pads"
}

# pads of each unit's own
lassign [twr_measure $units $slice_pins $insertion] pins target errors
dict for {name unit} $units {
  set count [expr { int(round([dict get $errors $name slow] / $step)) }]
  for { set i 0 } { $i < $count } { incr i } {
    dict with units $name {
      lappend pads [twr_pad_input $pin BUFx2_ASAP7_75t_L]
    }
  }
}

# Trims: each round adds, removes or resizes one pad of each unit, whichever leaves the smaller
# error at the worse of the two corners.
twr_trim_units units $slice_pins $insertion 12

# report
twr_balance_report $units $slice_pins $insertion $::env(REPORTS_DIR)/clock_balance.txt
puts "clock balance: $::twr_pads pads, see clock_balance.txt"
