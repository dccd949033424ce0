set block [ord::get_db_block]

# scan flops by clock
# SCAN_CHAINS pairs each clock with the scan ports of its chains, for example {clk {32 33}}.
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock [get_name [lindex $clock 0]] [list $inst $x $y]
}

proc connect_port { block port_name net } {
  set port [$block findBTerm $port_name]
  set old_net [$port getNet]
  if { $old_net == $net } {
    return
  }
  if { $old_net != "NULL" } {
    $port disconnect
    if { [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      if { [string match TIE* [[$driver getMaster] getName]] } {
        odb::dbNet_destroy $old_net
        odb::dbInst_destroy $driver
      }
    }
  }
  $port connect $net
}

# order within a stripe
# The spine is wide and low, so a chain runs up one narrow column of its stripe and down the next.
# Links then cross a vertical cut of the spine only between columns; an order by height alone
# would send hundreds of links along the spine at every cut.
set column_width [expr {100 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
proc column_order { flops column_width } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $x $flop]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock chains} $::env(SCAN_CHAINS) {
  if { ![dict exists $flops_by_clock $clock] } {
    utl::error FLW 950 "no scan flops on clock $clock"
  }
  set flops [column_order [dict get $flops_by_clock $clock] $column_width]
  set stripe_size [expr {double([llength $flops]) / [llength $chains]}]
  set stripe 0
  foreach chain $chains {
    set first [expr {int(round($stripe * $stripe_size))}]
    set last [expr {int(round(($stripe + 1) * $stripe_size)) - 1}]
    incr stripe

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set length 0
    foreach flop [lrange $flops $first $last] {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "scan_${chain}_$length"]
        $output connect $net
      }
      incr length
    }
    if { [string match *stage1_q* [$inst getName]] } {
      utl::error FLW 951 "chain $chain ends on synchronizer stage [$inst getName]"
    }
    connect_port $block "scan_out\[$chain\]" $net
    puts $report "chain $chain clock $clock length $length last [$inst getName]"
  }
}
close $report
utl::info FLW 952 "scan: chains stitched by columns, see scan_chains.txt"
