# PLL keep-out at the southwest corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [expr {$x0 + $size}]
set y1 [expr {$y0 + $size}]

# Rows cut back to its edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y1 || [$box xMin] >= $x1} {
    continue
  }
  set site [$row getSite]
  set step [$row getSpacing]
  set first [expr {int(ceil(double($x1 - [$box xMin]) / $step))}]
  set remaining [expr {[$row getSiteCount] - $first}]
  set name [$row getName]
  set origin_x [expr {[$box xMin] + $first * $step}]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$remaining > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $remaining $step
  }
}

# Placement and all routing layers blocked
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}
