# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Channels and margins, um
set pin_channel 6.0
set bank_to_tiles 8.0
set queue_gap 6.0
set state_to_engine 8.0
set broadcast_channel 12.0
set engine_gap 2.16
set row_margin 10.0
set queue_strip 10.0

# Macros by master and instance name
proc macros_of { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set captures [lrange [regexp -nocase -inline $pattern [$inst getName]] 1 end]
    if {[[$inst getMaster] getName] eq $master && [llength $captures] > 0} {
      lappend found [list [string tolower [join $captures _]] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}

proc size_of { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Snapped to the site and row grid of the core
proc put { inst x y orientation } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site_width [expr {[$row getSpacing] / double($dbu)}]
  set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
  set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

set banks [macros_of fakeregfile_128x64 {u_bank_(l[125])_s?([01])_([ab])}]
set queues [macros_of fakeregfile_128x64 {u_queue_([0-9]+)}]
set histories [macros_of fakeregfile_64x64 {u_hist_([0-9]+)}]
set states [macros_of fakeram7_64x256 {u_state_([0-9]+)}]
set engines [macros_of corr_engine {([0-9]+)}]
foreach {group count} [list banks 12 queues 2 histories 2 states 4 engines 6] {
  if {[llength [set $group]] != $count} {
    utl::error FLW 920 "found [llength [set $group]] $group, expected $count"
  }
}

# Bank row
# Facing pairs, MY then R0, from L1 in the west to L5 in the east
lassign [size_of [lindex $banks 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $pin_channel}]
set row_x0 [expr {$core_x0 + $row_margin}]
set row_x1 [expr {$core_x1 - $row_margin}]
set pair_gap [expr {($row_x1 - $row_x0 - 6 * $pair_width) / 5.0}]
if {$pair_gap < 2.0} {
  utl::error FLW 921 "bank row needs [expr {6 * $pair_width + 10}] um, core has [expr {$row_x1 - $row_x0}] between its margins"
}
set bank_y [expr {$core_y1 - $bank_height}]
foreach {a b} $banks pair {0 1 2 3 4 5} {
  set x [expr {$row_x0 + $pair * ($pair_width + $pair_gap)}]
  put $a $x $bank_y MY
  put $b [expr {$x + $bank_width + $pin_channel}] $bank_y R0
}

# Engine tiles
# Tile t holds engines 3t to 3t+2 stacked beside its two memories, word 0
# (memory 2t) under word 1 (memory 2t+1), just under the bank row. The east
# tile is mirrored, so that both engine stacks face the broadcast channel in
# the middle and each memory faces its engines.
lassign [size_of [lindex $engines 0]] engine_width engine_height
lassign [size_of [lindex $states 0]] state_width state_height
set stack_height [expr {3 * $engine_height + 2 * $engine_gap}]
set memory_height [expr {2 * $state_height + $engine_gap}]
set tile_height [expr {max($stack_height, $memory_height)}]
set tile_width [expr {$state_width + $state_to_engine + $engine_width}]
set tiles_width [expr {2 * $tile_width + $broadcast_channel}]
set tiles_x0 [expr {$core_x0 + ($core_x1 - $core_x0 - $tiles_width) / 2.0}]
set tile_y [expr {$bank_y - $bank_to_tiles - $tile_height}]
if {$tile_y < $core_y0 + 1.0} {
  utl::error FLW 922 "tiles need [expr {$core_y1 - $tile_y + 1.0 - $core_y0}] um of height, core has [expr {$core_y1 - $core_y0}]"
}

set memory_y [expr {$tile_y + ($tile_height - $memory_height) / 2.0}]
set stack_y [expr {$tile_y + ($tile_height - $stack_height) / 2.0}]
foreach tile {0 1} {
  if {$tile == 0} {
    set state_x $tiles_x0
    set state_orientation MY
    set engine_x [expr {$tiles_x0 + $state_width + $state_to_engine}]
    set engine_orientation R0
  } else {
    set engine_x [expr {$tiles_x0 + $tile_width + $broadcast_channel}]
    set state_x [expr {$engine_x + $engine_width + $state_to_engine}]
    set state_orientation R0
    set engine_orientation MY
  }
  foreach word {0 1} {
    put [lindex $states [expr {2 * $tile + $word}]] $state_x \
      [expr {$memory_y + $word * ($state_height + $engine_gap)}] $state_orientation
  }
  foreach index {0 1 2} {
    put [lindex $engines [expr {3 * $tile + $index}]] $engine_x \
      [expr {$stack_y + $index * ($engine_height + $engine_gap)}] $engine_orientation
  }
}

# Histories above the keep-out
lassign [size_of [lindex $histories 0]] history_width history_height
set history_y [expr {$::env(KEEPOUT_SIZE) + 2.0}]
put [lindex $histories 0] [expr {$core_x0 + 1.0}] $history_y MY
put [lindex $histories 1] [expr {$core_x0 + 1.0 + $history_width + $pin_channel}] $history_y R0

# Dump queues on the east edge beside the dump pins, queue 0 lower
lassign [size_of [lindex $queues 0]] queue_width queue_height
set queue_x [expr {$core_x1 - $queue_strip - $queue_width}]
set queue_y [expr {$tile_y + ($tile_height - 2 * $queue_height - $queue_gap) / 2.0}]
put [lindex $queues 0] $queue_x $queue_y R0
put [lindex $queues 1] $queue_x [expr {$queue_y + $queue_height + $queue_gap}] R0

# Soft blockages
# Global placement keeps logic out of the narrow channels between macros and
# out of a strip along each memory's pin edge, while repair and hold buffers
# can still be legalized there.
set narrow 12.0
set pin_strip 3.0
set boxes {}
foreach inst [concat $banks $queues $histories $states $engines] {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set limit [expr {round($narrow * $dbu)}]
set soft 0
foreach first $boxes {
  lassign $first ax0 ay0 ax1 ay1
  foreach second $boxes {
    lassign $second bx0 by0 bx1 by1
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    if {$bx0 > $ax1 && $bx0 - $ax1 < $limit && $high > $low} {
      [odb::dbBlockage_create $block $ax1 $low $bx0 $high] setSoft
      incr soft
    }
    set left [expr {max($ax0, $bx0)}]
    set right [expr {min($ax1, $bx1)}]
    if {$by0 > $ay1 && $by0 - $ay1 < $limit && $right > $left} {
      [odb::dbBlockage_create $block $left $ay1 $right $by0] setSoft
      incr soft
    }
  }
}

set strip [expr {round($pin_strip * $dbu)}]
foreach inst [concat $banks $queues $histories $states] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
  incr soft
}
utl::info FLW 923 "placed [llength [concat $banks $queues $histories $states $engines]] macros, $soft soft blockages"
