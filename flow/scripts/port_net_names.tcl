# A net that carries a port's name but not that port is renamed before the final netlist is
# written. The RTL drives each top scan output low until the chains are stitched; stitching and
# the reorder after the tree move the port onto a net of their own, and the old net, named
# scan_out[N] and still driven by the tie-low buffer that synthesis put there, stayed behind
# without a load. In the netlist a net of the port's name is the port, so scan_out[32] to [34]
# had two drivers (structure check of the sign-off run on run 6's final database).
proc twr_rename_port_nets { } {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if { $net eq "NULL" || $net eq [$bterm getNet] } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      utl::error FLW 960 "net $name carries another port"
    }
    set new_name "${name}_detached"
    regsub -all {[][]} $new_name {_} new_name
    if { [$block findNet $new_name] ne "NULL" } {
      utl::error FLW 961 "net $new_name exists already"
    }
    $net rename $new_name
    incr renamed
  }
  utl::info FLW 962 "nets named as a port they do not carry, renamed: $renamed"
}
twr_rename_port_nets
