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

# Stitches the scan flops of each clock into the chains that SCAN_CHAINS pairs with it, for
# example {clk {0 1 2 3}}. Each flop is a list of instance, x and y. The order command sorts
# all flops of a clock, which are then cut into one stripe for each chain, and the stripe
# command, if given, orders each stripe.
proc stitch_scan_chains { order { stripe_order "" } } {
  set block [ord::get_db_block]

  # scan flops by clock
  set flops_by_clock [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    lassign [$inst getLocation] x y
    dict lappend flops_by_clock [get_name [lindex $clock 0]] [list $inst $x $y]
  }

  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  dict for {clock chains} $::env(SCAN_CHAINS) {
    if { ![dict exists $flops_by_clock $clock] } {
      utl::error FLW 920 "no scan flops on clock $clock"
    }
    set flops [{*}$order [dict get $flops_by_clock $clock]]
    set stripe_size [expr {double([llength $flops]) / [llength $chains]}]
    set stripe 0
    foreach chain $chains {
      set first [expr {int(round($stripe * $stripe_size))}]
      set last [expr {int(round(($stripe + 1) * $stripe_size)) - 1}]
      incr stripe
      set members [lrange $flops $first $last]
      if { $stripe_order ne "" } {
        set members [{*}$stripe_order $members]
      }

      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set net [$scan_in getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
      }
      set length 0
      foreach flop $members {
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
        utl::error FLW 921 "chain $chain ends on synchronizer stage [$inst getName]"
      }
      connect_port $block "scan_out\[$chain\]" $net
      puts $report "chain $chain clock $clock length $length last [$inst getName]"
    }
  }
  close $report
  utl::info FLW 922 "scan: chains stitched, see scan_chains.txt"
}

# order within a stripe
# A chain runs south through the west half of its stripe and back north through the east half,
# so both of its ports sit on the spine edge and neighbours in the chain are neighbours on the die.
proc stripe_order { flops } {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -increasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# the top sources the procedures and stitches in its own order
if { $::env(DESIGN_NAME) eq "twr_slice" } {
  stitch_scan_chains {lsort -real -index 1} stripe_order
}
