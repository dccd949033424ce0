# nets that share a name with an instance (trunk and pad buffers of an earlier top_trunk.tcl)
# take a suffix, so that the Verilog netlist declares each name once
read_db $::env(FIX_DB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "renamed $renamed nets"
write_db $::env(FIX_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match "FILLER*" [$master getName]] || [string match "TAPCELL*" [$master getName]] || [string match "DECAP*" [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FIX_V)
