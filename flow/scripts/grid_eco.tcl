read_db $::env(ECO_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set strap_name $::env(ECO_LAYER)
set strap_layer [$tech findLayer $strap_name]
set shifts [lmap microns $::env(ECO_SHIFT) { expr {round($microns * $dbu)} }]
set margin [expr {round($::env(ECO_MARGIN) * $dbu)}]

proc overlaps { a b } {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] \
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc grown { box by } {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

# hot spot boxes of this level, both rails together
# A spot whose peak already lies under the level's target (ECO_TARGET, % of the supply) needs no
# strap. ECO_BLOCKS names masters whose every instance's outline is a box as well, for drop that
# the combined map does not place (see flow/eco.mk).
set stream [open $::env(ECO_SPOTS) r]
set columns [split [gets $stream] ,]
set areas {}
set spots 0
set under 0
while { [gets $stream line] >= 0 } {
  set row [split $line ,]
  if { [lindex $row [lsearch $columns level]] != $::env(ECO_LEVEL) } {
    continue
  }
  incr spots
  set peak [lindex $row [lsearch $columns peak_pct]]
  if { ![string is double -strict $peak] } {
    error "grid eco: $::env(ECO_SPOTS) gives the peak '$peak' in: $line"
  }
  if { $peak < $::env(ECO_TARGET) } {
    incr under
    continue
  }
  set box {}
  foreach key {x0 y0 x1 y1} {
    lappend box [expr {round([lindex $row [lsearch $columns $key]] * $dbu)}]
  }
  lappend areas [grown $box $margin]
}
close $stream
if { $spots == 0 } {
  error "grid eco: $::env(ECO_SPOTS) lists no $::env(ECO_LEVEL) hot spot"
}
puts "grid eco: $spots hot spots of the $::env(ECO_LEVEL), $under of them under the target of $::env(ECO_TARGET)%"
set blocks 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(ECO_BLOCKS) } {
    set bounds [$inst getBBox]
    lappend areas [grown [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $margin]
    incr blocks
  }
}
if { [llength $::env(ECO_BLOCKS)] > 0 && $blocks == 0 } {
  error "grid eco: no instance of $::env(ECO_BLOCKS)"
}
if { [llength $areas] == 0 } {
  puts "grid eco: nothing over the target, the database is written unchanged"
  write_db $::env(ECO_OUT)
  exit
}
puts "grid eco: [llength $areas] boxes ($blocks block outlines), grown by $::env(ECO_MARGIN) um"

# Signal nets without wires mean a database with global routes only, whose free tracks the
# search below cannot see.
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  incr signal_nets
  if { [$net getWire] == "NULL" } {
    incr unrouted
  }
}
puts "grid eco: $unrouted of $signal_nets signal nets have no routed wire"

# Keep-outs are gathered, and the router checks, 1 um beyond the boxes, so that a shape just
# outside a box still keeps a new piece at its spacing.
set reach [lmap area $areas { grown $area 1000 }]

proc in_areas { box } {
  foreach area $::reach {
    if { [overlaps $box $area] } {
      return 1
    }
  }
  return 0
}

# router check
# The detailed router's checker runs over the boxes before the change and after it. A marker
# that is new and touches a new piece removes that piece with its vias, and the check runs again.
proc markers { file } {
  set found {}
  set stream [open $file r]
  while { [gets $stream line] >= 0 } {
    if { [regexp {violation type: (.*)} $line -> type] } {
      set kind [string trim $type]
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
      -> x0 y0 x1 y1 layer] } {
      lappend found [list $kind $layer {*}[lmap value [list $x0 $y0 $x1 $y1] \
        { expr {round($value * $::dbu)} }]]
    }
  }
  close $stream
  return $found
}

# The checker reads the database once a session, so each check runs in a session of its own on a
# written copy, one box at a time (over the whole slice it took 31 GB).
proc check { name database } {
  set script $::report_dir/grid_eco_$name.tcl
  set stream [open $script w]
  puts $stream "read_db $database"
  set index 0
  foreach area $::reach {
    puts $stream "drt::check_drc -box {$area} -output_file $::report_dir/grid_eco_${name}_$index.rpt \\
      -marker_name grid_eco_$index"
    incr index
  }
  close $stream
  exec openroad -no_init -threads $::env(ECO_THREADS) -exit $script > $::report_dir/grid_eco_$name.log 2>@1
  set found {}
  for { set index 0 } { $index < [llength $::areas] } { incr index } {
    set file $::report_dir/grid_eco_${name}_$index.rpt
    if { ![file exists $file] } {
      error "grid eco: the router check wrote no $file"
    }
    lappend found {*}[markers $file]
  }
  return [lsort -unique $found]
}

set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
set before [check before $::env(ECO_START)]
puts "grid eco: [llength $before] router markers in the boxes before the change"

# Spacing kept to every shape of another net, by layer: the strap layer's wide-metal spacing
# and the end-of-line keep-out of the thinner layers, rounded up.
set spacing [dict create]
foreach {layer microns} $::env(ECO_SPACING) {
  dict set spacing $layer [expr {round($microns * $dbu)}]
}

# keep-outs
# Every shape of another net within the boxes, layer by layer: signal wires and vias, supply
# shapes, cell pins and obstructions, and block pins. Macros are kept out of whole, with a halo.
# Shapes are also filed in 1 um bins, so that a test looks only at its neighbours.
proc block { net layer box } {
  set item [list $net {*}$box]
  lappend ::blocked($layer) $item
  lassign $box x0 y0 x1 y1
  for { set i [expr {$x0 / 1000}] } { $i <= $x1 / 1000 } { incr i } {
    for { set j [expr {$y0 / 1000}] } { $j <= $y1 / 1000 } { incr j } {
      lappend ::bins($layer,$i,$j) $item
    }
  }
}

proc near { layer box } {
  lassign $box x0 y0 x1 y1
  set found {}
  for { set i [expr {$x0 / 1000}] } { $i <= $x1 / 1000 } { incr i } {
    for { set j [expr {$y0 / 1000}] } { $j <= $y1 / 1000 } { incr j } {
      if { [info exists ::bins($layer,$i,$j)] } {
        lappend found {*}$::bins($layer,$i,$j)
      }
    }
  }
  return $found
}

proc keep_out { net layer box } {
  if { [dict exists $::spacing $layer] && [in_areas $box] } {
    block $net $layer $box
  }
}

proc via_boxes { via x y } {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
      [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set name [$net getName]
  $path_iterator begin $wire
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set extent [$via getBBox]
        foreach item [via_boxes $via [expr {[$shape xMin] - [$extent xMin]}] \
          [expr {[$shape yMin] - [$extent yMin]}]] {
          keep_out $name [lindex $item 0] [lrange $item 1 4]
        }
      } else {
        keep_out $name [[$shape getTechLayer] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getBlockVia]
        if { $via == "NULL" } {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        foreach item [via_boxes $via $x $y] {
          keep_out $name [lindex $item 0] [lrange $item 1 4]
        }
      } else {
        keep_out $name [[$sbox getTechLayer] getName] \
          [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

# Cell shapes are placed by hand for the two row orientations and their mirrors, because the
# database's transform takes no Tcl rectangle.
proc placed { inst box } {
  set bounds [$inst getBBox]
  set master [$inst getMaster]
  lassign $box x0 y0 x1 y1
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { }
    MX { lassign [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] x0 y0 x1 y1 }
    MY { lassign [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] x0 y0 x1 y1 }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] \
        [expr {$height - $y0}]] x0 y0 x1 y1
    }
    default { error "grid eco: [$inst getName] has orientation [$inst getOrient]" }
  }
  list [expr {[$bounds xMin] + $x0}] [expr {[$bounds yMin] + $y0}] [expr {[$bounds xMin] + $x1}] \
    [expr {[$bounds yMin] + $y1}]
}

# A block's obstruction gives way only where the block has a pin of the same rail, as over a
# slice's M6 supply pins. Macros named in ECO_KEEP_OUT are kept out of whole, with a halo.
set macros {}
set halo [expr {round($::env(ECO_MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  set bounds [$inst getBBox]
  set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  set master [$inst getMaster]
  if { [$master getName] in $::env(ECO_KEEP_OUT) } {
    lappend macros [grown $box $halo]
    continue
  }
  if { ![in_areas $box] } {
    continue
  }
  set name [$inst getName]
  set owner [expr {[$master isBlock] ? "obstruction" : $name}]
  foreach obstruction [$master getObstructions] {
    if { [$obstruction getTechLayer] != "NULL" } {
      keep_out $owner [[$obstruction getTechLayer] getName] [placed $inst \
        [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net == "NULL" ? $name : [$net getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if { [$pin_box getTechLayer] != "NULL" } {
          keep_out $owner [[$pin_box getTechLayer] getName] [placed $inst \
            [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]
        }
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      keep_out [[$bterm getNet] getName] [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach layer [lsort [array names blocked]] {
  puts "grid eco: [llength $blocked($layer)] shapes on $layer within the boxes"
}

proc inside { inner outer } {
  expr {[lindex $inner 0] >= [lindex $outer 0] && [lindex $inner 1] >= [lindex $outer 1] \
    && [lindex $inner 2] <= [lindex $outer 2] && [lindex $inner 3] <= [lindex $outer 3]}
}

# Signal wires and cell shapes get ECO_SIGNAL_EXTRA more, for the end-of-line and corner rules
# that the supply pairs' own spacing does not meet.
set extra [expr {round($::env(ECO_SIGNAL_EXTRA) * $dbu)}]

proc free { net layer box } {
  if { ![dict exists $::spacing $layer] } {
    return 1
  }
  set test [grown $box [expr {[dict get $::spacing $layer] + $::extra}]]
  set close [grown $box [dict get $::spacing $layer]]
  foreach other [near $layer $test] {
    set owner [lindex $other 0]
    if { $owner == $net || ![overlaps $test [lrange $other 1 4]] } {
      continue
    }
    if { $owner in {VDD VSS} && ![overlaps $close [lrange $other 1 4]] } {
      continue
    }
    if { $owner == "obstruction" } {
      set reached 0
      foreach pin [near $layer $box] {
        if { [lindex $pin 0] == $net && [inside $box [lrange $pin 1 4]] } {
          set reached 1
          break
        }
      }
      if { $reached } {
        continue
      }
    }
    return 0
  }
  return 1
}

proc clear_of_macros { box } {
  foreach macro $::macros {
    if { [overlaps $box $macro] } {
      return 0
    }
  }
  return 1
}

# parts of the span low..high that no blocked interval covers
proc subtract { low high cuts } {
  set runs [list [list $low $high]]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    set next {}
    foreach run $runs {
      lassign $run run_low run_high
      if { $cut_high <= $run_low || $cut_low >= $run_high } {
        lappend next $run
        continue
      }
      if { $cut_low > $run_low } {
        lappend next [list $run_low $cut_low]
      }
      if { $cut_high < $run_high } {
        lappend next [list $cut_high $run_high]
      }
    }
    set runs $next
  }
  return $runs
}

# new straps and stacks
# Each strap of a rail that crosses a hot spot gets twins on the same layer, moved across by
# each of ECO_SHIFT, with copies of the original's vias at the same heights. A twin is cut where
# a shape of another net or a macro comes too close, and a piece is kept only if it still holds a via to
# the layer above. Where the original or its twin crosses a rail of its own net on ECO_DOWN_LAYER
# with no stacked via, one of the original's stacks is copied there. A stack is copied whole or
# not at all.
proc group_boxes { shapes dx dy } {
  set boxes {}
  foreach shape $shapes {
    if { [lindex $shape 0] == "via" } {
      lassign $shape - via x y type
      lappend boxes {*}[via_boxes $via [expr {$x + $dx}] [expr {$y + $dy}]]
    } else {
      lassign $shape - layer x0 y0 x1 y1 type
      lappend boxes [list [$layer getName] [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] \
        [expr {$y1 + $dy}]]
    }
  }
  return $boxes
}

proc group_fits { net boxes low high } {
  foreach item $boxes {
    set box [lrange $item 1 4]
    if { [lindex $item 0] == $::strap_name } {
      if { [lindex $box 1] < $low || [lindex $box 3] > $high } {
        return 0
      }
    } elseif { ![free $net [lindex $item 0] $box] || ![clear_of_macros $box] } {
      return 0
    }
  }
  return 1
}

proc group_create { swire net shapes boxes dx dy } {
  set handles {}
  foreach shape $shapes {
    if { [lindex $shape 0] == "via" } {
      lassign $shape - via x y type
      lappend handles [odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $type]
    } else {
      lassign $shape - layer x0 y0 x1 y1 type
      lappend handles [odb::dbSBox_create $swire $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] \
        [expr {$x1 + $dx}] [expr {$y1 + $dy}] $type]
    }
  }
  foreach item $boxes {
    if { [dict exists $::spacing [lindex $item 0]] } {
      block $net [lindex $item 0] [lrange $item 1 4]
    }
  }
  return $handles
}

set up_layers $::env(ECO_UP_VIAS)
set down_layer [$tech findLayer $::env(ECO_DOWN_LAYER)]
set down_cut $::env(ECO_DOWN_VIAS)
set step [expr {round($::env(ECO_MIN_LENGTH) * $dbu)}]
set core [$block getCoreArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set old_wires [$net getSWires]
  set swire [odb::dbSWire_create $net ROUTED]
  set straps {}
  set rails {}
  foreach old_wire $old_wires {
    foreach sbox [$old_wire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      if { [$sbox getTechLayer] == $strap_layer && [$sbox getDY] > [$sbox getDX] } {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif { [$sbox getTechLayer] == $down_layer && [$sbox getDX] > [$sbox getDY] } {
        lappend rails [list [$sbox xMin] [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [$sbox xMax]]
      }
    }
  }

  # The outermost strap on the low side also gets twins outside it, where the rails run on to
  # the core edge with no strap at all.
  set twins {}
  set first [lindex [lsort -integer -index 0 $straps] 0]
  foreach strap $straps {
    lappend twins [list $strap 0]
    foreach shift $shifts {
      lappend twins [list $strap $shift]
    }
  }
  foreach shift $shifts {
    lappend twins [list $first [expr {-$shift}]]
  }

  set pieces 0
  set stacks 0
  set length 0
  set dropped 0
  foreach twin_of $twins {
    lassign $twin_of strap offset
    lassign $strap x0 y0 x1 y1
    set twin_x0 [expr {$x0 + $offset}]
    set twin_x1 [expr {$x1 + $offset}]
    if { $twin_x0 < [$core xMin] || $twin_x1 > [$core xMax] } {
      continue
    }
    set lanes {}
    foreach area $areas {
      if { [overlaps [list $twin_x0 $y0 $twin_x1 $y1] $area] } {
        lappend lanes [list [expr {max($y0, [lindex $area 1])}] [expr {min($y1, [lindex $area 3])}]]
      }
    }
    if { [llength $lanes] == 0 } {
      continue
    }

    # shapes of the original strap's own vias, grouped by height, and one stack as a template
    set groups [dict create]
    foreach old_wire $old_wires {
      foreach sbox [$old_wire getWires] {
        if { [$sbox xMin] < $x0 || [$sbox xMax] > $x1 || [$sbox yMax] < $y0 || [$sbox yMin] > $y1 } {
          continue
        }
        set height [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if { [$sbox isVia] } {
          set via [$sbox getBlockVia]
          if { $via == "NULL" } {
            set via [$sbox getTechVia]
          }
          lassign [$sbox getViaXY] x y
          dict lappend groups $height [list via $via $x $y [$sbox getWireShapeType]]
        } elseif { [$sbox getTechLayer] != $strap_layer } {
          dict lappend groups $height [list rect [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] \
            [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
        }
      }
    }
    set template ""
    dict for {height shapes} $groups {
      if { [lsearch -index 0 [group_boxes $shapes 0 0] $down_cut] >= 0 } {
        set template [list $height $shapes]
        break
      }
    }
    set crossings {}
    foreach rail $rails {
      lassign $rail rail_x0 rail_y rail_x1
      if { $rail_x0 <= $twin_x0 && $rail_x1 >= $twin_x1 && $rail_y > $y0 && $rail_y < $y1 } {
        lappend crossings $rail_y
      }
    }

    # merged lanes
    set merged {}
    foreach lane [lsort -integer -index 0 $lanes] {
      if { [llength $merged] > 0 && [lindex $lane 0] <= [lindex $merged end 1] } {
        lset merged end 1 [expr {max([lindex $merged end 1], [lindex $lane 1])}]
      } else {
        lappend merged $lane
      }
    }

    # free runs of a twin, or the whole lane of the original
    set runs {}
    if { $offset == 0 } {
      set runs $merged
    } else {
      set gap [dict get $spacing $strap_name]
      set cuts {}
      set others [lmap macro $macros { list macro {*}$macro }]
      if { [info exists blocked($strap_name)] } {
        lappend others {*}$blocked($strap_name)
      }
      foreach other $others {
        lassign $other owner bx0 by0 bx1 by1
        set keep [expr {$owner in {VDD VSS} ? $gap : $gap + $extra}]
        if { $owner != $net_name && $bx0 < $twin_x1 + $keep && $bx1 > $twin_x0 - $keep } {
          lappend cuts [list [expr {$by0 - $keep}] [expr {$by1 + $keep}]]
        }
      }
      foreach lane $merged {
        lappend runs {*}[subtract {*}$lane $cuts]
      }
    }

    foreach run $runs {
      lassign $run run_low run_high
      if { $run_high - $run_low < $step } {
        continue
      }

      # candidate groups: the original's own at their heights for a twin, and a copied stack at
      # every rail crossing that has none
      set candidates {}
      if { $offset != 0 } {
        dict for {height shapes} $groups {
          if { $height >= $run_low && $height <= $run_high } {
            lappend candidates [list $shapes 0]
          }
        }
      }
      if { $template != "" } {
        lassign $template template_height template_shapes
        foreach rail_y $crossings {
          if { $rail_y >= $run_low && $rail_y <= $run_high && ![dict exists $groups $rail_y] } {
            lappend candidates [list $template_shapes [expr {$rail_y - $template_height}]]
          }
        }
      }

      set kept {}
      set up [expr {$offset == 0}]
      foreach candidate $candidates {
        lassign $candidate shapes dy
        set boxes [group_boxes $shapes $offset $dy]
        if { ![group_fits $net_name $boxes $run_low $run_high] } {
          incr dropped
          continue
        }
        lappend kept [list $shapes $dy $boxes]
        if { [lsearch -index 0 $boxes $up_layers] >= 0 } {
          set up 1
        }
      }
      if { !$up || [llength $kept] == 0 } {
        continue
      }

      # A twin and its vias form one piece; each stack added to an original is a piece of its
      # own. The other rail keeps out of both in turn.
      if { $offset != 0 } {
        set piece [list $twin_x0 $run_low $twin_x1 $run_high]
        set handles [list [odb::dbSBox_create $swire $strap_layer {*}$piece STRIPE]]
        block $net_name $strap_name $piece
        set piece_boxes [list [list $strap_name {*}$piece]]
        foreach group $kept {
          lassign $group shapes dy boxes
          lappend handles {*}[group_create $swire $net_name $shapes $boxes $offset $dy]
          lappend piece_boxes {*}$boxes
        }
        lappend new_pieces [list $net_name $piece $handles $piece_boxes]
        incr pieces
        incr length [expr {$run_high - $run_low}]
      } else {
        foreach group $kept {
          lassign $group shapes dy boxes
          set handles [group_create $swire $net_name $shapes $boxes 0 $dy]
          lappend new_pieces [list $net_name "" $handles $boxes]
        }
      }
      foreach group $kept {
        if { [lsearch -index 0 [lindex $group 2] $down_cut] >= 0 } {
          incr stacks
        }
      }
    }
  }
  puts [format "grid eco: %s gains %d %s pieces, %.1f um, and %d stacked vias (%d left out)" \
    $net_name $pieces $strap_name [expr {double($length) / $dbu}] $stacks $dropped]
}
if { ![info exists new_pieces] } {
  error "grid eco: no strap fits over the hot spots"
}

proc touches { marker boxes } {
  set layer [lindex $marker 1]
  set box [grown [lrange $marker 2 5] 50]
  foreach item $boxes {
    if { [lindex $item 0] == $layer && [overlaps $box [lrange $item 1 4]] } {
      return 1
    }
  }
  return 0
}

set known [dict create]
foreach marker $before {
  dict set known $marker 1
}
for { set round 1 } { $round <= 4 } { incr round } {
  write_db $report_dir/grid_eco_round$round.odb
  set after [check round$round $report_dir/grid_eco_round$round.odb]
  set new {}
  foreach marker $after {
    if { ![dict exists $known $marker] } {
      lappend new $marker
    }
  }
  set removed 0
  set kept {}
  foreach piece $new_pieces {
    lassign $piece net_name box handles boxes
    set hit 0
    foreach marker $new {
      if { [touches $marker $boxes] } {
        set hit 1
        break
      }
    }
    if { $hit } {
      foreach handle $handles {
        odb::dbSBox_destroy $handle
      }
      incr removed
    } else {
      lappend kept $piece
    }
  }
  set new_pieces $kept
  puts "grid eco: check $round finds [llength $new] new markers, [llength $after] in all; $removed pieces taken out"
  # A new marker that no new piece touches comes from the checker's tiles, whose edges move with
  # the shapes; it is listed and left to the sign-off routing check.
  if { $removed == 0 } {
    foreach marker $new {
      puts "grid eco: new marker away from every new piece: $marker"
    }
    break
  }
}
if { $removed > 0 } {
  error "grid eco: new pieces still break rules after four rounds"
}
if { [llength $new_pieces] == 0 } {
  error "grid eco: every piece broke a rule"
}

# summary
foreach net_name {VDD VSS} {
  set count 0
  set length 0
  set shapes 0
  foreach piece $new_pieces {
    lassign $piece owner box handles
    if { $owner != $net_name } {
      continue
    }
    incr shapes [llength $handles]
    if { $box != "" } {
      incr count
      incr length [expr {[lindex $box 3] - [lindex $box 1]}]
    }
  }
  puts [format "grid eco: %s keeps %d %s pieces, %.1f um, and %d new shapes in all" $net_name $count \
    $strap_name [expr {double($length) / $dbu}] $shapes]
}

write_db $::env(ECO_OUT)
