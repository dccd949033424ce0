# clock-aware scan order after the tree: each chain keeps its flops, and flops on one leaf clock
# net follow each other, so that most shift paths see no skew and need no hold buffer
set block [ord::get_db_block]

proc twr_is_scan_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# the flop or port that drives a scan input, through buffers and inverters
proc twr_scan_source { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          return [list port [$bterm getName]]
        }
      }
    }
    set driver ""
    foreach it [$net getITerms] {
      if { [$it isOutputSignal] } {
        set driver $it
      }
    }
    if { $driver eq "" } {
      return [list none ""]
    }
    set inst [$driver getInst]
    if { [twr_is_scan_flop $inst] } {
      return [list flop $inst]
    }
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] && ![string match INV* $master] } {
      return [list none ""]
    }
    dict set ::twr_scan_path_cells [$inst getName] 1
    set input ""
    foreach it [$inst getITerms] {
      if { [$it isInputSignal] } {
        set input $it
      }
    }
    set net [$input getNet]
  }
}

set ::twr_scan_path_cells [dict create]

# predecessor of every scan flop, and the chain head at each scan input port
set pred [dict create]
set head [dict create]
foreach inst [$block getInsts] {
  if { ![twr_is_scan_flop $inst] } {
    continue
  }
  lassign [twr_scan_source [[$inst findITerm SI] getNet]] kind src
  if { $kind eq "flop" } {
    dict set pred [$src getName] $inst
  } elseif { $kind eq "port" } {
    dict set head $src $inst
  } else {
    utl::error FLW 930 "scan input of [$inst getName] has no scan source"
  }
}

set restitch_report [open $::env(REPORTS_DIR)/scan_restitch.txt w]
dict for {clock chains} $::env(SCAN_CHAINS) {
  foreach chain $chains {
    set port_name "scan_in\[$chain\]"
    if { ![dict exists $head $port_name] } {
      utl::error FLW 931 "no flop behind $port_name"
    }
    # the chain as stitched
    set order {}
    set inst [dict get $head $port_name]
    while { 1 } {
      lappend order $inst
      if { ![dict exists $pred [$inst getName]] } {
        break
      }
      set inst [dict get $pred [$inst getName]]
    }
    set last_old [lindex $order end]

    # groups by leaf clock net, kept in the order of their mean position along the chain
    set groups [dict create]
    set index 0
    foreach inst $order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf [list $index $inst]
      incr index
    }
    set keyed {}
    dict for {leaf members} $groups {
      set sum 0
      foreach m $members {
        set sum [expr {$sum + [lindex $m 0]}]
      }
      lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
    }
    set new_order {}
    foreach group [lsort -real -index 0 $keyed] {
      foreach m [lsort -integer -index 0 [lindex $group 1]] {
        lappend new_order [lindex $m 1]
      }
    }
    # a chain never ends on a synchronizer's first stage
    if { [string match *stage1_q* [[lindex $new_order end] getName]] } {
      set tail [lindex $new_order end]
      set new_order [linsert [lrange $new_order 0 end-1] end-1 $tail]
    }

    # before the reorder, the scan output is driven by the chain's last flop
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    lassign [twr_scan_source $out_net] kind src
    if { $kind ne "flop" || $src ne $last_old } {
      utl::error FLW 932 "scan_out\[$chain\] is not driven by the chain's last flop"
    }
    # reconnect the scan inputs in the new order
    set net [[$block findBTerm $port_name] getNet]
    set n 0
    foreach inst $new_order {
      set si [$inst findITerm SI]
      if { $n == 0 } {
        # the first flop stays behind whatever the port drives; it may differ from the old head
        set old_head [dict get $head $port_name]
        set si_net [[$old_head findITerm SI] getNet]
        $si disconnect
        $si connect $si_net
      } else {
        $si disconnect
        $si connect [[$prev findITerm QN] getNet]
      }
      set prev $inst
      incr n
    }
    # the scan output gets a buffer of its own on the new last flop: the cells that drove it may
    # drive functional loads too, and those stay where they are
    set last_new [lindex $new_order end]
    $out_port disconnect
    set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $out_port connect $port_net
    set port_buf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_${chain}_buf"]
    lassign [[$last_new findITerm QN] getAvgXY] ok bx by
    set source_net [[$last_new findITerm QN] getNet]
    if { [info exists ::env(TWR_SCAN_OUT_AT_PORT)] && $::env(TWR_SCAN_OUT_AT_PORT) } {
      # The last flop may stand far from its port (in run 5 of the top, an allocator register 290
      # um from scan_out[33] on the west edge, whose buffer beside the flop drove the wire at a
      # slew of 1,022 ps, -64.8 ps at global route). A buffer beside the flop keeps the long wire
      # off the flop's functional net, and the port's buffer stands at the port; repair buffers
      # the wire between them.
      set near_buf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_${chain}_near"]
      $near_buf setLocation $bx $by
      $near_buf setPlacementStatus PLACED
      set wire_net [odb::dbNet_create $block "scan_out_${chain}_wire"]
      [$near_buf findITerm A] connect $source_net
      [$near_buf findITerm Y] connect $wire_net
      set source_net $wire_net
      set core [$block getCoreArea]
      set pin_box [$out_port getBBox]
      set margin [ord::microns_to_dbu 2.0]
      set bx [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
      set by [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
    }
    $port_buf setLocation $bx $by
    $port_buf setPlacementStatus PLACED
    [$port_buf findITerm A] connect $source_net
    [$port_buf findITerm Y] connect $port_net
    puts $restitch_report "chain $chain clock $clock length [llength $new_order] leaf groups [dict size $groups] last [$last_new getName]"
  }
}
close $restitch_report

# buffers of the old shift paths left without a load
set removed 0
set again 1
while { $again } {
  set again 0
  foreach name [dict keys $::twr_scan_path_cells] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    foreach it [$inst getITerms] {
      if { [$it isOutputSignal] } {
        set onet [$it getNet]
        if { $onet eq "NULL" || ([llength [$onet getITerms]] == 1 && [llength [$onet getBTerms]] == 0) } {
          odb::dbInst_destroy $inst
          if { $onet ne "NULL" } {
            odb::dbNet_destroy $onet
          }
          incr removed
          set again 1
        }
        break
      }
    }
  }
}
utl::info FLW 933 "scan: chains ordered by leaf clock net, $removed unloaded buffers removed, see scan_restitch.txt"
