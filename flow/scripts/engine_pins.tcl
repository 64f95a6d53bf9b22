# Engine pins

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([$die dy]) / $dbu}]
set width [expr {double([$die dx]) / $dbu}]
set layer M4
set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $dbu}]

proc port_bits { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

# Spread pins evenly along one edge, on the layer's track grid
proc place_edge { names x height pitch layer } {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$height / ($count + 1)}]
  set index 0
  foreach name $names {
    incr index
    set y [expr {round($index * $step / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
  }
}

# State port to the west, toward the memory when placed R0
set west [port_bits {ld_valid ld_beat* ld_data* xfer_sel* xfer_data* dump_due}]
# Broadcast inputs east, with clock, reset and test in the middle
set middle {core_clk core_rst_n test_mode scan_en scan_in scan_out}
set broadcast [port_bits {samp_valid samp_data* slot_start slot_end group_start blank corr_load corr_data*}]
set half [expr {[llength $broadcast] / 2}]
set east [concat [lrange $broadcast 0 [expr {$half - 1}]] $middle [lrange $broadcast $half end]]

place_edge $west 0 $height $pitch $layer
place_edge $east $width $height $pitch $layer

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
    utl::warn FLW 900 "pin [$bterm getName] has no edge"
  }
}
