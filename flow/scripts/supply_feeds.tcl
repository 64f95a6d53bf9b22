# Clock buffers onto fed rows
#
# The rails of a row are fed from the M5 straps through via stacks every
# 5.4 um. Where a row ends at a macro, its last stretch is fed from one side
# only, up to 5.4 um from the last stack, and the macro grid's own straps do
# not reach the rails. A clock buffer toggles every cycle and draws the most
# current of any cell, so one at such a row end drops its rail the most: run
# top-20 put a BUFx24 leaf and a memory clock buffer 2.7 um past the last
# stack of a row stub between two bank SRAMs, and the VDD drop reached 1.77%
# there, against 1.5%. Each clock buffer given here is moved along its row
# until it ends at most SUPPLY_FEED_REACH um past the outermost stack of
# either of its rails. The caller legalizes.

# Via stacks from the rails to the M5 straps, as x positions in DBU per rail
# y. pdngen leaves an M3 pad in each stack, and no other supply shape uses M3.
proc supply_feeds {} {
  set block [ord::get_db_block]
  set feeds [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M3"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend feeds $y $x
      }
    }
  }
  return $feeds
}

# Stacks on the rail at y within the row span x0..x1, in DBU
proc rail_feeds {feeds y x0 x1 tolerance} {
  set found {}
  dict for {rail xs} $feeds {
    if {abs($rail - $y) > $tolerance} {
      continue
    }
    foreach x $xs {
      if {$x >= $x0 - $tolerance && $x <= $x1 + $tolerance} {
        lappend found $x
      }
    }
  }
  return $found
}

proc move_to_feeds {insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(SUPPLY_FEED_REACH) * $dbu)}]
  set feeds [supply_feeds]
  if {[dict size $feeds] == 0} {
    utl::error FLW 932 "no via stacks from the rails to the M5 straps found"
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing]]
  }
  set moved 0
  set unfed 0
  foreach inst $insts {
    set box [$inst getBBox]
    set cx0 [$box xMin]
    set cx1 [$box xMax]
    set cy0 [$box yMin]
    set cy1 [$box yMax]
    set span ""
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1 step
      if {$cy0 >= $ry0 && $cy0 < $ry1 && $cx0 < $rx1 && $cx1 > $rx0} {
        set span $row
        break
      }
    }
    if {$span eq ""} {
      continue
    }
    lassign $span rx0 ry0 rx1 ry1 step
    set tolerance [expr {($ry1 - $ry0) / 4}]
    set low $rx0
    set high $rx1
    set fed 1
    foreach y [list $cy0 $cy1] {
      set xs [rail_feeds $feeds $y $rx0 $rx1 $tolerance]
      if {[llength $xs] == 0} {
        set fed 0
        break
      }
      set low [expr {max($low, [tcl::mathfunc::min {*}$xs] - $reach)}]
      set high [expr {min($high, [tcl::mathfunc::max {*}$xs] + $reach)}]
    }
    if {!$fed} {
      incr unfed
      utl::warn FLW 933 "[$inst getName]: no via stack on its rails in its row"
      continue
    }
    # Sites are the grid, so a cell within one site of the bounds stays.
    set width [expr {$cx1 - $cx0}]
    if {$cx0 > $low - $step && $cx1 < $high + $step} {
      continue
    }
    if {$high - $low < $width} {
      set x [expr {$rx0 + (($low + $high - $width) / 2 - $rx0) / $step * $step}]
    } elseif {$cx0 < $low} {
      set x [expr {$rx0 + ($low - $rx0 + $step - 1) / $step * $step}]
    } else {
      set x [expr {$rx0 + ($high - $width - $rx0) / $step * $step}]
    }
    lassign [$inst getLocation] - y
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 934 "$moved clock buffers moved to within $::env(SUPPLY_FEED_REACH) um of their rails' last via stacks, $unfed without a stack"
  return $moved
}

# Clock buffers of the tree and of the flow's own clock edits
proc clock_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend found $inst
    }
  }
  return $found
}

# Clock buffers that are not in the dict given, after a legalization. The
# legalizer can put a moved buffer back on a row end, so the move and the
# legalization are repeated up to three times.
proc settle_clock_buffers {known} {
  for {set round 0} {$round < 3} {incr round} {
    set added [lmap inst [clock_buffers] { expr {[dict exists $known [$inst getName]] ? [continue] : $inst} }]
    if {[move_to_feeds $added] == 0} {
      break
    }
    detailed_placement
  }
}
