# register clock pins and their mean arrival, shared by the tree hooks and the views session

# full names of the register clock pins, on one clock if a name is given
proc twr_register_clock_pins { { clock "" } } {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if { ![string match "*DF*" [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    if { $clock ne "" } {
      set clocks [get_property $pin clocks]
      if { [llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock } {
        continue
      }
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

proc twr_mean_arrival { pins } {
  if { [llength $pins] == 0 } {
    error "no register clock pins found"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# spread of the register clock arrivals at the slow corner
proc twr_report_arrivals { } {
  set arrivals {}
  foreach pin [twr_register_clock_pins] {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set n [llength $arrivals]
  puts [format "register clock arrivals: %d, min %.1f, p5 %.1f, median %.1f, p95 %.1f, max %.1f ps" $n \
    [lindex $arrivals 0] [lindex $arrivals [expr { $n / 20 }]] [lindex $arrivals [expr { $n / 2 }]] \
    [lindex $arrivals [expr { $n * 19 / 20 }]] [lindex $arrivals end]]
}
