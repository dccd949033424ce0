# every net on the default rule, the tree builder's double-spaced roots included
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rules cleared on $cleared nets"
