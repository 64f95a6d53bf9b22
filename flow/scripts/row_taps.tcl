# Well taps in every row segment

# The tap step places taps at a fixed pitch, so a row segment between two
# macros that is narrower than the pitch gets none, and a cell placed there
# would sit on a floating n-well. Sign-off wants a tap within 30 um of each
# cell. Here, before placement, taps are added until every site of every row
# segment lies within 25 um of a tap in that segment, so that placement, the
# clock tree and routing all see the final rows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [[ord::get_db] findMaster [lindex $::env(TAP_CELL_NAME) 0]]
set width [$tap getWidth]
set reach [expr {round(25.0 * $dbu)}]

# Tap centres by the lower edge of their row
set centres [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    set box [$inst getBBox]
    dict lappend centres [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# Each stretch of a segment that no tap reaches gets a tap one reach beyond
# its start, snapped to the site grid inside the segment, until the segment's
# end is reached.
set added 0
set serial 0
set narrow {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set site [$row getSpacing]
  if {$x1 - $x0 < $width} {
    lappend narrow [$row getName]
    continue
  }
  set taps {}
  if {[dict exists $centres [$box yMin]]} {
    foreach centre [dict get $centres [$box yMin]] {
      if {$centre >= $x0 && $centre <= $x1} {
        lappend taps $centre
      }
    }
  }
  set x $x0
  while {$x <= $x1} {
    set covered_to -1
    foreach centre $taps {
      if {abs($centre - $x) <= $reach} {
        set covered_to [expr {max($covered_to, $centre + $reach)}]
      }
    }
    if {$covered_to >= 0} {
      set x [expr {$covered_to + 1}]
      continue
    }
    set left [expr {min($x + $reach, $x1) - $width / 2}]
    set left [expr {$x0 + (($left - $x0) / $site) * $site}]
    set left [expr {max($x0, min($left, $x0 + (($x1 - $x0 - $width) / $site) * $site))}]
    foreach centre $taps {
      if {abs($centre - ($left + $width / 2)) < $width && $left - $site >= $x0} {
        set left [expr {$centre - $width / 2 - $width - (($centre - $width / 2 - $width - $x0) % $site)}]
      }
    }
    while {[$block findInst row_tap_$serial] ne "NULL"} {
      incr serial
    }
    set inst [odb::dbInst_create $block $tap row_tap_$serial]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIXED
    lappend taps [expr {$left + $width / 2}]
    incr added
  }
}
utl::info FLW 985 "$added taps added so that every site lies within 25 um of a tap in its row segment"
if {[llength $narrow] > 0} {
  utl::warn FLW 986 "[llength $narrow] row segments narrower than a tap, first [lindex $narrow 0]"
}
