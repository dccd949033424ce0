# the tree's root nets carry the builder's double-spacing rule; at the congested spine centre the
# router drops it one net per round of five, so the first pass routes them without it
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rules cleared on $cleared nets"
