# Setup and hold by threshold voltage

source [file join [file dirname [info script]] swap_common.tcl]
open_final 6_final.odb $::env(RESULTS_DIR)/6_final.sdc

# Data path swaps for setup
# The ECO routes every net again, so the last setup misses only show on the
# final extraction. Cells on a path short of the margin are swapped to SLVT
# one at a time. Both flavours share one layout, so the routing stays as it
# is. A swap is kept only if it raises the path's slack, keeps the worst
# setup slack, and leaves the worst hold slack where it was or above zero.
set margin $::env(VT_SETUP_MARGIN)
set swapped 0
for {set round 0} {$round < 3 && [worst_slack -max] < $margin} {incr round} {
  # Path objects do not survive a swap, so each path is first taken down as
  # its endpoint and cell names.
  set paths {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 20] {
    set cells {}
    foreach pin [[$path path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_ports -quiet [get_full_name $pin]] eq ""} {
        lappend cells [get_full_name $cell]
      }
    }
    lappend paths [list [get_full_name [get_property $path endpoint]] [lsort -unique $cells]]
  }
  foreach entry $paths {
    lassign $entry end cells
    foreach name $cells {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base] || [regexp {^(ICG|DHL|DLL)} $master]} {
        continue
      }
      set twin ${base}_ASAP7_75t_SL
      if {[get_lib_cells -quiet */$twin] eq ""} {
        continue
      }
      set before [endpoint_slack $end]
      set setup [worst_slack -max]
      set hold [worst_slack -min]
      replace_cell $cell $twin
      if {[endpoint_slack $end] > $before && [worst_slack -max] >= $setup && [worst_slack -min] >= min($hold, 0)} {
        utl::info FLW 989 [format "%s to SLVT: %s %.1f ps to %.1f ps, worst setup %.1f ps" $name $end $before \
          [endpoint_slack $end] [worst_slack -max]]
        incr swapped
      } else {
        replace_cell $cell $master
      }
    }
  }
}
utl::info FLW 986 [format "%d data path cells swapped, worst setup %.1f ps, worst hold %.1f ps" $swapped \
  [worst_slack -max] [worst_slack -min]]

proc worst {} {
  return [expr {min([worst_slack -min], [worst_slack -max])}]
}

# Leaf swaps
# A few hold misses can be left after the ECO route, at SRAM inputs whose
# 50 ps hold the estimates get slightly wrong. The leaf buffer that clocks the
# launching register is swapped from SLVT to RVT, which launches it a few ps
# later. Both flavours share one layout, so the routing stays as it is. A swap
# is kept only if it raises the worst setup or hold slack over both corners
# and leaves the leaf's sinks within the ECO's trigger for late sinks (in run
# top-20 a leaf swap took its sinks to 352.4 ps at SS).
# Path objects do not survive a swap, so the launching registers are first
# taken down by name.
set swapped 0
set registers {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20] {
  lappend registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
foreach name [lsort -unique $registers] {
  set register [get_cells $name]
  set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set leaf ""
  foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin]] {
    if {[get_property $pin direction] eq "output"} {
      set leaf [get_cells -of_objects $pin]
    }
  }
  if {$leaf eq ""} {
    continue
  }
  set master [get_property $leaf ref_name]
  if {![string match *_ASAP7_75t_SL $master]} {
    continue
  }
  set before [worst]
  set late [latest_driven $leaf]
  replace_cell $leaf [string map {_SL _R} $master]
  if {[worst] > $before && [late_ok $leaf $late]} {
    utl::info FLW 987 [format "%s to RVT: worst slack %.1f ps to %.1f ps" [get_full_name $leaf] $before [worst]]
    incr swapped
  } else {
    replace_cell $leaf $master
  }
}
utl::info FLW 988 [format "%d leaf buffers swapped, worst slack %.1f ps" $swapped [worst]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
