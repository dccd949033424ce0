# Fill of the top's placement regions, column by column: every exclusive region is cut into
# columns FENCE_COLUMN um wide (default 4) over the height of each of its boxes, and the area of
# the placed cells inside each column is divided by the column's area. A column over FENCE_LIMIT
# (default 0.90) fails. Legalization that packs a band's cells against its ends while its mean
# stays at half fill is invisible in the region's mean, and the detailed router then fails in the
# packed columns (run 6 of the run record Top closure: output 2's band, 92 to 101% in its outer
# columns, held all 819 violations left after the router's seventh pass).
#
# FENCE_DB names the database. Every line of the verdict starts with FENCE_FILL; the last is
# PASS or FAIL, and the script exits with 1 on a failure or on a database without regions.
set db_file $::env(FENCE_DB)
set column [expr {[info exists ::env(FENCE_COLUMN)] ? $::env(FENCE_COLUMN) : 4.0}]
set limit [expr {[info exists ::env(FENCE_LIMIT)] ? $::env(FENCE_LIMIT) : 0.90}]
if { ![file exists $db_file] } {
  puts "FENCE_FILL FAIL: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set regions [list]
foreach region [$block getRegions] {
  if { [$region getRegionType] eq "EXCLUSIVE" } {
    lappend regions $region
  }
}
if { [llength $regions] == 0 } {
  puts "FENCE_FILL FAIL: $db_file has no exclusive region"
  exit 1
}
set unplaced 0
set cells [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [$master isBlock] } {
    continue
  }
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { $unplaced > 0 } {
  puts "FENCE_FILL FAIL: $unplaced core cells are not placed"
  exit 1
}
set step [ord::microns_to_dbu $column]
set failed 0
foreach region $regions {
  set worst 0.0
  set worst_x 0
  set over 0
  set columns 0
  set sum 0.0
  foreach boundary [$region getBoundaries] {
    set lx [$boundary xMin]
    set ly [$boundary yMin]
    set ux [$boundary xMax]
    set uy [$boundary yMax]
    set count [expr {max(1, int(round(double($ux - $lx) / $step)))}]
    set width [expr {double($ux - $lx) / $count}]
    set area [expr {$width * ($uy - $ly)}]
    set used [lrepeat $count 0.0]
    foreach cell $cells {
      lassign $cell cx0 cy0 cx1 cy1
      if { $cx1 <= $lx || $cx0 >= $ux || $cy1 <= $ly || $cy0 >= $uy } {
        continue
      }
      set h [expr {min($cy1, $uy) - max($cy0, $ly)}]
      set first [expr {max(0, int(($cx0 - $lx) / $width))}]
      set last [expr {min($count - 1, int(($cx1 - $lx) / $width))}]
      for { set i $first } { $i <= $last } { incr i } {
        set c0 [expr {$lx + $i * $width}]
        set w [expr {min($cx1, $c0 + $width) - max($cx0, $c0)}]
        if { $w > 0 } {
          lset used $i [expr {[lindex $used $i] + $w * $h}]
        }
      }
    }
    for { set i 0 } { $i < $count } { incr i } {
      set fill [expr {[lindex $used $i] / $area}]
      set sum [expr {$sum + $fill}]
      incr columns
      if { $fill > $limit } {
        incr over
      }
      if { $fill > $worst } {
        set worst $fill
        set worst_x [expr {$lx + ($i + 0.5) * $width}]
      }
    }
  }
  set verdict [expr {$over > 0 ? "over" : "ok"}]
  if { $over > 0 } {
    incr failed
  }
  puts [format "FENCE_FILL %-14s %s: mean %.0f%%, worst column %.0f%% at x %.1f um, %d of %d columns over %.0f%%" \
    [$region getName] $verdict [expr {100.0 * $sum / $columns}] [expr {100.0 * $worst}] \
    [expr {$worst_x / double([$block getDbUnitsPerMicron])}] $over $columns [expr {100.0 * $limit}]]
}
if { $failed > 0 } {
  puts "FENCE_FILL FAIL: $failed of [llength $regions] regions have columns over [expr {100.0 * $limit}]% ($db_file)"
  exit 1
}
puts "FENCE_FILL PASS: [llength $regions] regions, every column at most [expr {100.0 * $limit}]% ($db_file)"
