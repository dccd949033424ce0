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
