# Useful skew for the allocator's loop registers, after the tree and ahead of timing repair
# The allocator's next-id and placement loop closes in one cycle: after the tree, with the
# allocator on one leaf cluster, its place registers still read -45.0 ps on placement estimates,
# while the paths that leave those registers had 100 to 230 ps to spare (run record Top closure,
# run 2). The tree builder ignores set_clock_latency on pins, so each round puts one buffer in front
# of the clock pins of the registers that still need time, one buffer for each clock net, and a
# register is delayed only while the paths that leave it keep their own margin. Hold repair then
# sees the shifted clocks.
#
# Settings: TWR_SKEW_PATTERN (registers that may move), TWR_SKEW_TARGET (ps of setup slack wanted
# into a register), TWR_SKEW_KEEP (ps of setup slack kept on the paths that leave it).

set skew_pattern $::env(TWR_SKEW_PATTERN)
set skew_target $::env(TWR_SKEW_TARGET)
set skew_keep $::env(TWR_SKEW_KEEP)
set skew_cell BUFx2_ASAP7_75t_L
set skew_block [ord::get_db_block]

set skew_buffers 0
set skew_registers [dict create]
for { set round 1 } { $round <= 6 } { incr round } {
  set groups [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $skew_target]
  # endpoints first, then pin slacks: in the two-corner session a path's own slack property crashed
  # once other queries had run
  set endpoints {}
  foreach path $paths {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach endpoint [lsort -unique $endpoints] {
    set pin [get_pins -quiet $endpoint]
    if { [llength $pin] == 0 } {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if { ![regexp $skew_pattern $inst] } {
      continue
    }
    set clock_pin [get_pins -quiet $inst/CLK]
    if { [llength $clock_pin] == 0 } {
      continue
    }
    set into [get_property $pin slack_max]
    # the worst path out of the register, read as its output pins' slack (find_timing_paths -from
    # a clock pin crashed the two-corner session)
    set out 1e9
    foreach output [get_pins -quiet $inst/Q*] {
      set slack [get_property $output slack_max]
      if { $slack ne "" && $slack < $out } {
        set out $slack
      }
    }
    # one more buffer must leave the paths out of the register their margin
    if { $out - 25.0 < $skew_keep } {
      continue
    }
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend groups $net [get_full_name $clock_pin]
    dict set skew_registers $inst [list $into $out]
  }
  if { [dict size $groups] == 0 } {
    break
  }
  set count 0
  dict for {net pins} $groups {
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] ok x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set n [llength $pins]
    insert_buffer -buffer_cell $skew_cell -load_pins [get_pins $pins] \
      -location [list [ord::dbu_to_microns [expr { int($sx / $n) }]] [ord::dbu_to_microns [expr { int($sy / $n) }]]] \
      -buffer_name useful_skew -net_name useful_skew_net
    incr count
    incr skew_buffers
  }
  estimate_parasitics -placement
  puts [format "useful skew round %d: %d clock buffers for %d registers, worst setup slack %.1f ps" $round $count \
    [llength [concat {*}[dict values $groups]]] [worst_slack -max]]
}
puts "useful skew: $skew_buffers clock buffers, [dict size $skew_registers] registers delayed"
