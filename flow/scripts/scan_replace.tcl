set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "scan_en drives nothing"
}

# synchronizers
# Synthesis names the second stage after the output port q, so a synchronizer is found by its
# first stage and every flop beside it in the same twr_sync instance stays plain.
set synchronizers {}
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] && [string match *stage1_q* [$inst getName]] } {
    lappend synchronizers [file dirname [$inst getName]]
  }
}

# scan flops
# SDFHx has QN only, like the DFFHQNx that synthesis maps to, so D, CLK and QN move across
# unchanged.
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> drive vt] } {
    continue
  }
  set name [$inst getName]
  if { [lsearch -exact $synchronizers [file dirname $name]] >= 0 } {
    incr kept
    continue
  }
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}
utl::info FLW 911 "scan: $replaced flops replaced, $kept synchronizer flops kept"

# test enable of the clock gates that synthesis inserted
set joined 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable_pin [$inst findITerm SE]
  set tie_net [$enable_pin getNet]
  if { $tie_net == $scan_enable } {
    continue
  }
  $enable_pin disconnect
  $enable_pin connect $scan_enable
  incr joined
  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }
}
utl::info FLW 912 "scan: $joined clock gates joined to scan_en"
