# Well taps in short rows

# The tap step places taps at a fixed pitch, so a row segment between two
# macros narrower than that pitch can get none, and the cells in it then sit
# on a floating n-well (run top-12: 174 cells in the strips between the bank
# pairs and beside the dump queues). Every row segment that holds cells but
# no tap gets one in its first free pair of sites. Taps have no signal pins,
# so the routing stays as it is and only the fill is laid again.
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
set tapped [dict create]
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
      dict lappend cells $name [list [$box xMin] [$box xMax]]
      if {[$inst getMaster] eq $tap} {
        dict set tapped $name 1
      }
      break
    }
  }
}

# One tap in the first gap wide enough in each untapped segment
set width [$tap getWidth]
set added 0
set full {}
foreach row [$block getRows] {
  set name [$row getName]
  if {![dict exists $cells $name] || [dict exists $tapped $name]} {
    continue
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [$box xMin]
  set spot ""
  foreach span [lsort -integer -index 0 [dict get $cells $name]] {
    lassign $span left right
    if {$left - $x >= $width} {
      set spot $x
      break
    }
    set x [expr {max($x, $right)}]
  }
  if {$spot eq "" && [$box xMax] - $x >= $width} {
    set spot $x
  }
  if {$spot eq ""} {
    lappend full $name
    continue
  }
  set spot [expr {[$box xMin] + (($spot - [$box xMin] + $site - 1) / $site) * $site}]
  set inst [odb::dbInst_create $block $tap well_tap_$added]
  $inst setOrient [$row getOrient]
  $inst setLocation $spot [$box yMin]
  $inst setPlacementStatus FIRM
  incr added
}
utl::info FLW 985 "$added taps added in row segments that had none"
if {[llength $full] > 0} {
  utl::error FLW 986 "no free sites for a tap in [llength $full] row segments, first [lindex $full 0]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
