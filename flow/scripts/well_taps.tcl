# Well taps in short rows

# The tap step uses a fixed pitch, so a row segment between two macros that
# is narrower than the pitch can get no tap, and its cells then sit on a
# floating n-well. Sign-off also wants a tap within 30 um of each cell. Taps
# are added in free sites until each cell lies within 25 um of one in its row
# segment. Taps have no signal pins, so the routing stays as it is and only
# the fill is placed again.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set tap [[ord::get_db] findMaster [lindex $::env(TAP_CELL_NAME) 0]]

remove_fillers

# Row segments by their lower edge
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list $row [$box xMin] [$box xMax]]
}

# Cells and taps of each segment
set cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $segments [$box yMin]]} {
    continue
  }
  foreach entry [dict get $segments [$box yMin]] {
    lassign $entry row x0 x1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      set name [$row getName]
      dict lappend cells $name [list [$box xMin] [$box xMax] [expr {[$inst getMaster] eq $tap}]]
      break
    }
  }
}

# Taps where a segment's cells lie too far from one. Each cell further than
# the reach from every tap of its segment gets a tap in the free gap nearest
# to it, so a segment with none gets its first one too.
set reach [expr {round(25.0 * [$block getDbUnitsPerMicron])}]
set width [$tap getWidth]
set added 0
set serial 0
set full {}
foreach row [$block getRows] {
  set name [$row getName]
  if {![dict exists $cells $name]} {
    continue
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set spans [lsort -integer -index 0 [dict get $cells $name]]
  set taps {}
  foreach span $spans {
    if {[lindex $span 2]} {
      lappend taps [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    }
  }

  # Free gaps of the segment
  set gaps {}
  set x [$box xMin]
  foreach span $spans {
    lassign $span left right
    if {$left - $x >= $width} {
      lappend gaps [list $x $left]
    }
    set x [expr {max($x, $right)}]
  }
  if {[$box xMax] - $x >= $width} {
    lappend gaps [list $x [$box xMax]]
  }

  foreach span $spans {
    set middle [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    set near [expr {[llength $taps] > 0 ? [tcl::mathfunc::min {*}[lmap t $taps { expr {abs($t - $middle)} }]] : $reach + 1}]
    if {$near <= $reach} {
      continue
    }
    set best ""
    foreach gap $gaps {
      lassign $gap left right
      set spot [expr {max($left, min($middle, $right - $width))}]
      set spot [expr {[$box xMin] + (($spot - [$box xMin]) / $site) * $site}]
      if {$spot < $left} {
        set spot [expr {$spot + $site}]
      }
      if {$spot + $width > $right} {
        continue
      }
      if {$best eq "" || abs($spot - $middle) < abs([lindex $best 0] - $middle)} {
        set best [list $spot $gap]
      }
    }
    if {$best eq "" || abs([lindex $best 0] - $middle) > $reach} {
      lappend full $name
      break
    }
    lassign $best spot gap
    while {[$block findInst well_tap_$serial] ne "NULL"} {
      incr serial
    }
    set inst [odb::dbInst_create $block $tap well_tap_$serial]
    $inst setOrient [$row getOrient]
    $inst setLocation $spot [$box yMin]
    $inst setPlacementStatus FIRM
    lappend taps [expr {$spot + $width / 2}]
    set index [lsearch -exact $gaps $gap]
    set gaps [lreplace $gaps $index $index]
    if {$spot - [lindex $gap 0] >= $width} {
      lappend gaps [list [lindex $gap 0] $spot]
    }
    if {[lindex $gap 1] - ($spot + $width) >= $width} {
      lappend gaps [list [expr {$spot + $width}] [lindex $gap 1]]
    }
    incr added
  }
}
utl::info FLW 985 "$added taps added where cells lay further than 25 um from one"
if {[llength $full] > 0} {
  utl::warn FLW 986 "no free sites for a tap in [llength $full] row segments, first [lindex $full 0]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
