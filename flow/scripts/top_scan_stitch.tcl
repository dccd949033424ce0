source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# order by columns
# The spine is wide and low, so a chain runs up one narrow column of its stripe and down the next.
# Links then cross a vertical cut of the spine only between columns; an order by height alone
# would send hundreds of links along the spine at every cut.
proc column_order { column_width flops } {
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

# Each chain runs east through the lower half of its stripe and back west through the upper
# half, so that both of its ends lie at the stripe's west end, nearer the scan ports.
proc out_and_back { column_width flops } {
  set ys [lsort -integer [lmap flop $flops { lindex $flop 2 }]]
  set middle [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  set lower {}
  set upper {}
  foreach flop $flops {
    if { [lindex $flop 2] < $middle } {
      lappend lower $flop
    } else {
      lappend upper $flop
    }
  }
  return [concat [column_order $column_width $lower] [lreverse [column_order $column_width $upper]]]
}

set column_width [expr {100 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]}]
stitch_scan_chains [list column_order $column_width] [list out_and_back $column_width]

source $::env(FLOW_SCRIPTS)/top_port_buffers.tcl
