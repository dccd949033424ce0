set start [clock seconds]
set corner $::env(FLAT_CORNER)
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set failures 0

proc verdict {check pass detail} {
  global corner failures
  puts [format "FLAT %-4s %-22s %s  %s" $corner $check [expr {$pass ? "PASS" : "FAIL"}] $detail]
  if {!$pass} { incr failures }
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

# inputs
set missing {}
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    lappend missing "$name=[expr {[info exists ::env($name)] ? $::env($name) : {unset}}]"
  }
}
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set libs {}
# RVT too: the threshold-swap ECO puts RVT cells into the slice, and the SDC's driving cell is RVT
foreach vt {L SL R} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}
# the SRAM has one typical view, read at both corners
lappend libs $lib_dir/fakeram_256x64.lib
foreach lib $libs {
  if {![file readable $lib]} { lappend missing $lib }
}
verdict inputs [expr {![llength $missing]}] [expr {[llength $missing] ? "missing: [join $missing {, }]" : "all present"}]
if {[llength $missing]} { exit 2 }

foreach lib $libs { read_liberty $lib }

# netlists: the slice module from its own netlist is linked into every u_slice instance
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design twr_top
set slices {}
for {set i 0} {$i < 8} {incr i} { lappend slices u_slice$i }
set linked {}
foreach slice $slices {
  lappend linked [llength [get_cells -quiet $slice/*]]
}
verdict link [expr {[tcl::mathfunc::min {*}$linked] > 0}] "cells in u_slice0 to u_slice7: $linked"
# A cell without a Liberty view is linked as a black box, with neither arcs nor checks, and only a warning
# says so: every leaf cell must have its view. (Run on run 6's netlists without the RVT views, 20 RVT flops
# and 8 RVT AND gates of each slice were black boxes, among them four return-bus stage registers.)
set black [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] in {"" NULL}} { dict incr black [get_property $cell ref_name] }
}
verdict views [expr {[dict size $black] == 0}] [expr {[dict size $black] ? "cells without a Liberty view: $black" : "every leaf cell has a Liberty view"}]
if {[dict size $black]} { exit 2 }
puts "FLAT $corner linked ([elapsed])"

# The top SPEF must come first. OpenSTA keeps one network per flat net: a slice SPEF read afterwards joins
# the top's at the slice pins, whereas a top SPEF read last replaces the networks of every net that crosses
# a slice edge and leaves the drivers inside the slices unloaded.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
puts "FLAT $corner parasitics read ([elapsed])"

# unannotated drivers, less the ports and pins whose nets have no load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded 0
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> count]} { set partial $count; continue }
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [$pin net]}]
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] ne "output"} { incr loads }
    }
  }
  if {$loads} { lappend unannotated $name } else { incr unloaded }
}
verdict parasitics [expr {![llength $unannotated] && !$partial}] \
  "[llength $unannotated] unannotated and $partial partly annotated nets with loads, $unloaded without load ignored [lrange $unannotated 0 4]"

# constraints; the port budgets then count from the mean arrival of the propagated tree
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
source $::env(FLAT_SDC)
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# The slice's own constraints derate its SRAM view by 10%, because the view is typical only. The top's SDC
# never sees the macro, so the derate is repeated here.
set sram [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram]} {
  set_timing_derate -cell_delay -early 0.90 $sram
  set_timing_derate -cell_delay -late 1.10 $sram
}
puts "FLAT $corner constraints read, clocks $clocks ([elapsed])"

# whole design
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
verdict setup [expr {$setup_wns >= 0}] "wns [ps $setup_wns] ps tns [ps $setup_tns] ps"
verdict hold [expr {$hold_wns >= 0}] "wns [ps $hold_wns] ps tns [ps $hold_tns] ps"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {cap slew input_pin} \
  -digits 2 > $out_dir/$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {cap slew input_pin} \
  -digits 2 > $out_dir/$corner.hold.rpt
puts "FLAT $corner whole design timed ([elapsed])"

# worst path through the pins as {slack startpoint endpoint}, empty without a path
proc worst_through {pins side} {
  set worst {}
  foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# paths across the slice edges, all eight copies together
set crossings {
  exchange_out {xeg_valid xeg_last xeg_dest[*] xeg_token[*] xeg_bank xeg_data[*]}
  exchange_in {xeg_credit xin_valid xin_last xin_token[*] xin_bank xin_data[*]}
  token_out {tok_req_valid tok_req_remote tok_req_len[*] tok_req_seq[*] tok_req_last rel_valid}
  token_in {tok_gnt_valid tok_gnt_dest[*] tok_gnt_token[*] tok_gnt_bank}
  config_in {rst_n cfg_valid cfg_capacity[*] mbist_en mbist_start scan_in[*]}
  status_out {stat_in_flits[*] stat_out_flits[*] mbist_done mbist_fail scan_out[*]}
  link_in {clin_valid clin_last clin_data[*] clout_ready}
  link_out {clin_ready clout_valid clout_last clout_data[*]}
}
dict for {group ports} $crossings {
  set pins {}
  foreach slice $slices {
    foreach port $ports { lappend pins {*}[get_pins -quiet $slice/$port] }
  }
  set pass 1
  set detail {}
  foreach {side label} {max setup min hold} {
    set worst [worst_through $pins $side]
    if {![llength $worst]} {
      set pass 0
      lappend detail "$label no path"
      continue
    }
    lassign $worst slack from to
    if {$slack < 0} { set pass 0 }
    lappend detail "$label [format %.1f $slack] ps ($from -> $to)"
    report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {cap slew input_pin} \
      -digits 2 >> $out_dir/$corner.crossings.rpt
  }
  verdict $group $pass [join $detail ", "]
}
puts "FLAT $corner slice edges timed ([elapsed])"

# return bus hops: each slice's stage register to its east neighbour's, and the row ends to the ports
set bus_width 512
set hops {
  l2r0 {l2r0_in u_slice0 u_slice1 u_slice2 u_slice3 l2r0_out}
  l2r1 {l2r1_in u_slice4 u_slice5 u_slice6 u_slice7 l2r1_out}
}
dict for {bus chain} $hops {
  for {set k 0} {$k < [llength $chain] - 1} {incr k} {
    set west [lindex $chain $k]
    set east [lindex $chain [expr {$k + 1}]]
    if {[string match u_slice* $east]} {
      set pins [get_pins $east/l2r_in[*]]
    } else {
      set pins [get_pins $west/l2r_out[*]]
    }
    set pass 1
    set detail {}
    foreach {side label} {max setup min hold} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count [expr {2 * $bus_width}] \
        -endpoint_path_count 1 -sort_by_slack]
      set endpoints {}
      set strays 0
      set worst {}
      foreach path_end $ends {
        set from [get_full_name [get_property $path_end startpoint]]
        set to [get_full_name [get_property $path_end endpoint]]
        dict set endpoints $to 1
        if {![string match $west* $from] || ![string match $east* $to]} { incr strays }
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      set count [dict size $endpoints]
      if {$worst eq "" || $worst < 0 || $count != $bus_width || $strays} { set pass 0 }
      set shown [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
      lappend detail "$label $shown ps over $count bits"
      if {$strays} { lappend detail "$strays $label paths from or to elsewhere" }
      report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {cap slew input_pin} \
        -digits 2 >> $out_dir/$corner.hops.rpt
    }
    verdict "hop $west>$east" $pass [join $detail ", "]
  }
}
puts "FLAT $corner return bus hops timed ([elapsed])"

# Clock windows around one target latency, from the mean of early and late arrival at each register's
# active edge (clock gates and the SRAMs are no sinks). The target is the centre of the slice registers
# unless given, and a slice's pin arrival is the earliest load behind its clk pin.
set register_window 17.5
set note [expr {$clocks eq "propagated" ? "" : ", ideal clocks"}]
set pin_window 15.0
set top_window 17.5
set arrivals [dict get [::clock_arrival::latencies {fakeram_256x64}] clk]

# An ideal clock reaches every register at the edge, since the SDC sets no latency, and the arrivals that
# OpenSTA keeps on the unbuffered net are no latency then.
proc arrival_ps {corners} {
  if {$::clocks ne "propagated"} { return 0.0 }
  return [sta::time_sta_ui [lindex [dict values $corners] 0]]
}

set slice_times [dict create]
set top_times {}
dict for {pin corners} $arrivals {
  set time [arrival_ps $corners]
  set name [get_full_name $pin]
  if {[regexp {^(u_slice\d+)/} $name -> slice]} {
    dict lappend slice_times $slice $time
  } else {
    lappend top_times $time
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values centre} {
  set worst 0.0
  foreach value $values { set worst [expr {max($worst, abs($value - $centre))}] }
  return $worst
}

set slice_means {}
set pin_times {}
set worst_slice {}
set worst_offset -1
foreach slice $slices {
  set times [dict get $slice_times $slice]
  set centre [mean $times]
  lappend slice_means $centre
  set offset [spread $times $centre]
  if {$offset > $worst_offset} {
    set worst_offset $offset
    set worst_slice $slice
  }
  set pin_time {}
  foreach load [get_pins -of_objects [get_nets $slice/clk]] {
    if {[get_property $load direction] eq "output"} continue
    set at [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise 1]
    if {![dict exists $at clk]} continue
    set time [arrival_ps [dict get $at clk]]
    if {$pin_time eq "" || $time < $pin_time} { set pin_time $time }
  }
  lappend pin_times $pin_time
  puts [format "FLAT %-4s clock %-8s pin %7.1f ps, registers %5d mean %7.1f ps, within +/- %.1f ps" \
    $corner $slice $pin_time [llength $times] $centre $offset]
}
verdict register_window [expr {$worst_offset <= $register_window}] \
  [format "worst %.1f ps from its slice mean in %s, limit %.1f%s" $worst_offset $worst_slice $register_window $note]

set pin_mean [mean $pin_times]
set pin_offset [spread $pin_times $pin_mean]
verdict pin_window [expr {$pin_offset <= $pin_window}] \
  [format "slice clk pins %.1f to %.1f ps, worst %.1f ps from their mean %.1f, limit %.1f%s" \
    [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] $pin_offset $pin_mean $pin_window $note]

if {[info exists ::env(FLAT_TARGET_LATENCY)] && $::env(FLAT_TARGET_LATENCY) ne ""} {
  set target $::env(FLAT_TARGET_LATENCY)
} else {
  set target [mean $slice_means]
}
set top_offset [spread $top_times $target]
verdict top_window [expr {[llength $top_times] && $top_offset <= $top_window}] \
  [format "%d top registers %.1f to %.1f ps, worst %.1f ps from target %.1f, limit %.1f%s" [llength $top_times] \
    [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] $top_offset $target $top_window $note]
if {$clocks eq "propagated"} { report_clock_skew -digits 1 > $out_dir/$corner.skew.rpt }

puts "FLAT $corner done in [elapsed], [expr {$failures ? "$failures checks failed" : "every check passed"}]"
exit [expr {$failures ? 1 : 0}]
