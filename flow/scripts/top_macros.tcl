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
set tile_rows_gap 6.0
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
foreach {group count} [list banks 12 queues 2 histories 2 states 4 engines 8] {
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
# Tile m holds engines 2m and 2m+1 stacked beside memory m, tiles 0 and 1 in
# the south row. The east tiles are mirrored, so that both engine stacks face
# the broadcast channel in the middle and each memory faces its engines.
lassign [size_of [lindex $engines 0]] engine_width engine_height
lassign [size_of [lindex $states 0]] state_width state_height
set stack_height [expr {2 * $engine_height + $engine_gap}]
set tile_height [expr {max($stack_height, $state_height)}]
set tile_width [expr {$state_width + $state_to_engine + $engine_width}]
set tiles_width [expr {2 * $tile_width + $broadcast_channel}]
set tiles_x0 [expr {$core_x0 + ($core_x1 - $core_x0 - $tiles_width) / 2.0}]
set north_row_y [expr {$bank_y - $bank_to_tiles - $tile_height}]
set south_row_y [expr {$north_row_y - $tile_rows_gap - $tile_height}]
if {$south_row_y < $core_y0 + 1.0} {
  utl::error FLW 922 "tiles need [expr {$core_y1 - $south_row_y + 1.0 - $core_y0}] um of height, core has [expr {$core_y1 - $core_y0}]"
}

foreach tile {0 1 2 3} {
  set y [expr {$tile < 2 ? $south_row_y : $north_row_y}]
  set state [lindex $states $tile]
  set lower [lindex $engines [expr {2 * $tile}]]
  set upper [lindex $engines [expr {2 * $tile + 1}]]
  set state_y [expr {$y + ($tile_height - $state_height) / 2.0}]
  set stack_y [expr {$y + ($tile_height - $stack_height) / 2.0}]
  if {$tile % 2 == 0} {
    put $state $tiles_x0 $state_y MY
    set engine_x [expr {$tiles_x0 + $state_width + $state_to_engine}]
    set orientation R0
  } else {
    set engine_x [expr {$tiles_x0 + $tile_width + $broadcast_channel}]
    put $state [expr {$engine_x + $engine_width + $state_to_engine}] $state_y R0
    set orientation MY
  }
  put $lower $engine_x $stack_y $orientation
  put $upper $engine_x [expr {$stack_y + $engine_height + $engine_gap}] $orientation
}

# Histories above the keep-out
lassign [size_of [lindex $histories 0]] history_width history_height
set history_y [expr {$::env(KEEPOUT_SIZE) + 2.0}]
put [lindex $histories 0] [expr {$core_x0 + 1.0}] $history_y MY
put [lindex $histories 1] [expr {$core_x0 + 1.0 + $history_width + $pin_channel}] $history_y R0

# Dump queues, queue 0 beside the south tiles
lassign [size_of [lindex $queues 0]] queue_width queue_height
set queue_x [expr {$core_x1 - $queue_strip - $queue_width}]
put [lindex $queues 0] $queue_x [expr {$south_row_y + ($tile_height - $queue_height) / 2.0}] R0
put [lindex $queues 1] $queue_x [expr {$north_row_y + ($tile_height - $queue_height) / 2.0}] R0

# Soft blockages
# Global placement keeps logic out of every narrow channel between macros and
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
