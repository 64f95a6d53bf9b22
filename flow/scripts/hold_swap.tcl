# Hold by threshold voltage on the routed top

source [file join [file dirname [info script]] swap_common.tcl]

# One session holds one mode. The shift session reads the final database
# and the functional session reads the shift session's result, so the
# functional setup check comes last.
set mode $::env(HOLD_MODE)
if {$mode eq "shift"} {
  set ::clock_tree_built 1
  open_final 6_final.odb $::env(SHIFT_SDC)
} else {
  open_final 6_1_fill.odb $::env(RESULTS_DIR)/6_final.sdc
}

# Hold swaps
# The ECO repairs hold on the extraction of its clock pass's route, and the
# final route can leave a few endpoints a few ps short. Their cells are
# swapped to another flavour, which shares the layout, so the routing stays
# as it is: combinational cells on the path and the launching register to a
# slower one, the capturing register to either, and last, for an endpoint
# still under 0 ps, the leaf buffers, the launching one slower and the
# capturing one faster, since a leaf moves every register on it. A swap is
# kept only if it raises the endpoint's hold slack, leaves the worst hold
# slack where it was or above zero, keeps the worst setup slack at the
# margin or where it was, and leaves a leaf's sinks within the ECO's trigger
# for late sinks.
set margin $::env(HOLD_SWAP_MARGIN)
set setup_margin $::env(VT_SETUP_MARGIN)
set slower {SL {R L} L {R}}
set faster {R {SL L} L {SL}}
set either {SL {L R} L {SL R} R {L SL}}
utl::info FLW 990 [format "%s before: setup %.1f ps, hold %.1f ps" $mode [worst_slack -max] [worst_slack -min]]

proc is_register {cell} {
  return [regexp {^(SDF|DFF|ASYNC)} [get_property $cell ref_name]]
}

proc leaf_of {register} {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
          return [get_cells -of_objects $other]
        }
      }
    }
  }
  return ""
}

# Path objects do not survive a swap, so each endpoint's candidates are
# first taken down by name. The path's pins also hold its launching clock's
# tree, so only the cells between the startpoint and the endpoint count.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set names {}
  foreach pin [[$path path] pins] {
    lappend names [get_full_name $pin]
  }
  set first [lsearch -exact $names $start]
  set last [lsearch -exact $names $end]
  set candidates {}
  if {$first >= 0 && $last >= 0} {
    foreach name [lrange $names [expr {min($first, $last) + 1}] [expr {max($first, $last) - 1}]] {
      set cell [get_cells -quiet -of_objects [get_pins -quiet $name]]
      if {$cell ne "" && ![is_register $cell]} {
        lappend candidates [list [get_full_name $cell] $slower $margin]
      }
    }
  }
  set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
  set capture [get_cells -quiet -of_objects [get_property $path endpoint]]
  set launch_leaf ""
  set capture_leaf ""
  if {$launch ne "" && [is_register $launch]} {
    lappend candidates [list [get_full_name $launch] $slower $margin]
    set launch_leaf [leaf_of $launch]
  }
  if {$capture ne "" && [is_register $capture]} {
    lappend candidates [list [get_full_name $capture] $either $margin]
    set capture_leaf [leaf_of $capture]
  }
  if {$launch_leaf ne ""} {
    lappend candidates [list [get_full_name $launch_leaf] $slower 0]
  }
  if {$capture_leaf ne ""} {
    lappend candidates [list [get_full_name $capture_leaf] $faster 0]
  }
  lappend endpoints [list $end $candidates]
}

set swapped 0
foreach entry $endpoints {
  lassign $entry end candidates
  foreach candidate $candidates {
    lassign $candidate name twins target
    if {[endpoint_slack $end min] >= $target} {
      continue
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {[regexp {^(ICG|DHL|DLL|TIE)} $master] || ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]
        || ![dict exists $twins $flavour]} {
      continue
    }
    foreach twin [dict get $twins $flavour] {
      set twin ${base}_ASAP7_75t_$twin
      if {[get_lib_cells -quiet */$twin] eq ""} {
        continue
      }
      set before [endpoint_slack $end min]
      set setup [worst_slack -max]
      set hold [worst_slack -min]
      set late [latest_driven $cell]
      replace_cell $cell $twin
      if {[endpoint_slack $end min] > $before && [worst_slack -min] >= min($hold, 0)
          && [worst_slack -max] >= min($setup, $setup_margin) && [late_ok $cell $late]} {
        utl::info FLW 991 [format "%s to %s: %s %.1f ps to %.1f ps, worst setup %.1f ps" $name $twin $end \
          $before [endpoint_slack $end min] [worst_slack -max]]
        incr swapped
        break
      }
      replace_cell $cell $master
    }
  }
}
utl::info FLW 992 [format "%s after: %d cells swapped, setup %.1f ps, hold %.1f ps" $mode $swapped \
  [worst_slack -max] [worst_slack -min]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
