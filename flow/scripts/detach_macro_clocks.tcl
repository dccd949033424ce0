# takes the clock pins of every instance of a master off their nets before the tree is built, and
# returns {instance net} pairs for the hook that joins them again after it
proc twr_detach_clock_pins { master pin expected } {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      error "[$inst getName] has no clock net"
    }
    lappend detached [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  puts "$master clock pins taken off the tree: [llength $detached]"
  if { [llength $detached] != $expected } {
    error "expected $expected instances of $master, found [llength $detached]"
  }
  return $detached
}
