# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set keepout $::env(KEEPOUT_SIZE)

proc port_bits { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Pins spread evenly along one edge, M5 on the north and south edges
proc place_run { names edge from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set size [expr {$edge in {north south} ? {0.024 0.2} : {0.2 0.024}}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Lanes, lane 0 northmost, each clock amid its data
set lanes {}
foreach lane {0 1 2} {
  set data [lreverse [port_bits [list "lane${lane}_data*"]]]
  set half [expr {[llength $data] / 2}]
  lappend lanes [concat [lrange $data 0 [expr {$half - 1}]] \
    [list "lane${lane}_rclk" "lane${lane}_rst_n"] [lrange $data $half end]]
}
set lane_top [expr {$height - 10}]
set lane_span [expr {($lane_top - $keepout - 10) / 3.0}]
foreach pins $lanes index {0 1 2} {
  set upper [expr {$lane_top - $index * $lane_span}]
  place_run [lreverse $pins] west [expr {$upper - $lane_span + 2}] $upper
}

# Streams
set middle [expr {$height / 2.0}]
place_run [port_bits {dump_axis_tdata* dump_axis_tvalid dump_axis_tlast dump_axis_tready}] east 10 [expr {$middle - 2}]
place_run [port_bits {incr_axis_tdata* incr_axis_tvalid incr_axis_tlast incr_axis_tready}] east [expr {$middle + 2}] [expr {$height - 10}]

# Ring
# At the west end of the north edge, the nearest point of that edge to the
# core_clk pin, so that the ring node's core-side registers are not the
# clock tree's farthest sinks.
place_run [port_bits {ring_clk ring_rst_n ring_in_* ring_out_*}] north 10 40

# Clock, reset and test
place_run {core_clk core_rst_n} south [expr {$keepout + 1}] [expr {$keepout + 4}]
place_run [port_bits {test_mode scan_en scan_in* scan_out*}] south [expr {$keepout + 10}] [expr {$keepout + 60}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::warn FLW 910 "pin [$bterm getName] has no edge"
  }
}
