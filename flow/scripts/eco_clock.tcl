# Clock sinks on the routed extraction
# The tree is built on placement estimates, which rank the far sinks unlike
# the routed extraction, so the latest and earliest core_clk sinks are
# corrected here, where the base route's extraction is read. Each edit is
# judged by its estimated change of arrival (placement parasitics before and
# after the edit) added to the extracted arrival. The clock pass then routes
# and extracts the block again (eco.tcl).
source [file join [file dirname [info script]] clock_arrival.tcl]
proc top_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  foreach inst [get_cells -quiet -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[sta::is_clock $pin]} {
        lappend sinks $pin
      }
    }
  }
  return [lsort -unique $sinks]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Arrivals of {pin clock} entries at every corner, keyed by pin name
proc arrivals {entries} {
  update_arrivals
  set times [dict create]
  foreach entry $entries {
    lassign $entry pin clock
    foreach corner $::env(CORNERS) {
      dict set times [get_full_name $pin] $clock $corner [clock_arrival $pin $corner $clock]
    }
  }
  return $times
}

proc predicted {extracted estimated after name clock corner} {
  return [expr {[dict get $extracted $name $clock $corner] + [dict get $after $name $clock $corner] -
                [dict get $estimated $name $clock $corner]}]
}

proc read_extraction {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join [file dirname $::env(RESULTS_DIR)] base 6_final.spef]
  }
}

proc far_memory {name} {
  if {![env_var_exists_and_non_empty MEMORY_BRANCH]} {
    return 0
  }
  foreach pattern $::env(MEMORY_BRANCH) {
    if {[string match $pattern/* $name]} {
      return 1
    }
  }
  return 0
}

# Early far memories
# The memories on a branch of their own (MEMORY_BRANCH) are given more
# stages at the end of their chain, one BUFx24 at a time beside its last
# stage, until their predicted arrival at the slow corner reaches the top's
# register median less ECO_BRANCH_WINDOW ps.
if {[env_var_exists_and_non_empty MEMORY_BRANCH]} {
  update_arrivals
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set time [clock_arrival $pin slow core_clk]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  set times [lsort -real $times]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set target [expr {$median - $::env(ECO_BRANCH_WINDOW)}]

  set entries {}
  set memory_buffers {}
  foreach pin [top_sinks] {
    if {[far_memory [get_full_name $pin]]} {
      lappend entries [list $pin core_clk]
      lappend memory_buffers [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    }
  }
  set memory_buffers [lsort -unique $memory_buffers]
  set extracted [arrivals $entries]
  set late_of {apply {{times corner} {
    set late ""
    dict for {name clocks} $times {
      set time [dict get $clocks core_clk $corner]
      if {$late eq "" || $time > $late} {
        set late $time
      }
    }
    return $late
  }}}
  set before [{*}$late_of $extracted slow]
  utl::info FLW 980 [format "far memories at %.1f ps at the slow corner, register median %.1f ps" $before $median]

  if {[llength $entries] > 0 && $before < $target} {
    estimate_parasitics -placement
    set estimated [arrivals $entries]
    set chain_cell [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    set end_net [[[lindex $memory_buffers 0] findITerm A] getNet]
    set added 0
    set predicted_slow $before
    while {$predicted_slow < $target && $added < 8} {
      set last [driver_of $end_net]
      lassign [$last getLocation] x y
      set stage [odb::dbInst_create $block $chain_cell eco_memory_branch_$added]
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      set net [odb::dbNet_create $block eco_memory_branch_net_$added]
      $net setSigType CLOCK
      [$stage findITerm A] connect $end_net
      [$stage findITerm Y] connect $net
      foreach buffer $memory_buffers {
        [$buffer findITerm A] connect $net
      }
      set end_net $net
      incr added
      estimate_parasitics -placement
      set after [arrivals $entries]
      set predicted_slow ""
      set report {}
      foreach corner $::env(CORNERS) {
        set late ""
        dict for {name clocks} $after {
          set time [predicted $extracted $estimated $after $name core_clk $corner]
          if {$late eq "" || $time > $late} {
            set late $time
          }
        }
        lappend report [format "%s %.1f to %.1f ps" $corner [{*}$late_of $extracted $corner] $late]
        if {$corner eq "slow"} {
          set predicted_slow $late
        }
      }
      utl::info FLW 981 "far memories with $added more stages: [join $report {, }]"
    }
    read_extraction
  }
}

# Late sinks
# A core_clk sink later than ECO_LATE_CLOCK ps at the slow corner gets an
# earlier driver: its branch buffer, which also drives other loads, is split,
# and a copy on the same input net, placed halfway to the sink's own buffer,
# drives that buffer alone. An engine's clock pin counts as a sink with its
# own tree's latency past the pin (ECO_ENGINE_TREE, earliest and latest at
# each corner). The copy is fed from the branch buffer's input net or one
# level further up, whichever makes the group's latest sink earliest at the
# slow corner without taking any sink of the group before the earliest top
# register at either corner. Where neither makes it earlier, the split is
# undone.
if {[env_var_exists_and_non_empty ECO_LATE_CLOCK]} {
  set limit $::env(ECO_LATE_CLOCK)
  set engine_tree $::env(ECO_ENGINE_TREE)
  update_arrivals
  set sinks [top_sinks]
  foreach inst [get_cells -quiet -filter "ref_name == corr_engine" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[sta::is_clock $pin]} {
        lappend sinks $pin
      }
    }
  }
  proc offset {pin corner side} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ne "corr_engine"} {
      return 0.0
    }
    return [lindex [dict get $::env(ECO_ENGINE_TREE) $corner] [expr {$side eq "late" ? 1 : 0}]]
  }

  set earliest [dict create]
  set late {}
  foreach pin $sinks {
    foreach corner $::env(CORNERS) {
      dict for {clock time} [clock_arrivals $pin $corner] {
        if {[far_memory [get_full_name $pin]]} {
          continue
        }
        set early_time [expr {$time + [offset $pin $corner early]}]
        if {![dict exists $earliest $clock $corner] || $early_time < [dict get $earliest $clock $corner]} {
          dict set earliest $clock $corner $early_time
        }
        if {$corner eq "slow" && $time + [offset $pin $corner late] > $limit} {
          lappend late [list $pin $clock]
        }
      }
    }
  }
  utl::info FLW 976 [format "%d clock sinks later than %.1f ps at the slow corner" [llength $late] $limit]

  # Sink buffers of the late sinks and their branch buffers
  set splits [dict create]
  foreach entry $late {
    lassign $entry pin clock
    set sink_buffer [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$sink_buffer eq "NULL" || ![string match BUF* [[$sink_buffer getMaster] getName]]} {
      continue
    }
    set branch [driver_of [[$sink_buffer findITerm A] getNet]]
    if {$branch eq "NULL" || ![string match BUF* [[$branch getMaster] getName]]} {
      continue
    }
    dict lappend splits [$sink_buffer getName] $entry
  }

  if {[dict size $splits] > 0} {
    set entries [concat {*}[dict values $splits]]
    set extracted [arrivals $entries]
    estimate_parasitics -placement
    set estimated [arrivals $entries]

    set index 0
    set kept 0
    dict for {buffer_name sink_entries} $splits {
      set sink_buffer [$block findInst $buffer_name]
      set input [$sink_buffer findITerm A]
      set old_net [$input getNet]
      set branch [driver_of $old_net]
      lassign [$branch getLocation] bx by
      lassign [$sink_buffer getLocation] sx sy
      set copy [odb::dbInst_create $block [$branch getMaster] eco_branch_$index]
      $copy setLocation [expr {($bx + $sx) / 2}] [expr {($by + $sy) / 2}]
      $copy setPlacementStatus PLACED
      set net [odb::dbNet_create $block eco_branch_net_$index]
      $net setSigType CLOCK
      [$copy findITerm Y] connect $net
      $input connect $net

      # The copy is tried on the branch buffer's input net and one level
      # further up, and the latest sink of the group decides.
      set feeds [list [[$branch findITerm A] getNet]]
      set upper [driver_of [lindex $feeds 0]]
      if {$upper ne "NULL" && [string match BUF* [[$upper getMaster] getName]]} {
        set input_term [$upper findITerm A]
        if {$input_term ne "NULL" && [$input_term getNet] ne "NULL"} {
          lappend feeds [$input_term getNet]
        }
      }
      set before {}
      foreach entry $sink_entries {
        lassign $entry pin clock
        foreach corner $::env(CORNERS) {
          set time [expr {[dict get $extracted [get_full_name $pin] $clock $corner] + [offset $pin $corner late]}]
          if {![dict exists $before $corner] || $time > [dict get $before $corner]} {
            dict set before $corner $time
          }
        }
      }
      set best ""
      foreach feed $feeds {
        [$copy findITerm A] connect $feed
        estimate_parasitics -placement
        set after [arrivals $sink_entries]
        set legal 1
        set worst {}
        foreach entry $sink_entries {
          lassign $entry pin clock
          set name [get_full_name $pin]
          foreach corner $::env(CORNERS) {
            set time [predicted $extracted $estimated $after $name $clock $corner]
            set late_time [expr {$time + [offset $pin $corner late]}]
            if {![dict exists $worst $corner] || $late_time > [dict get $worst $corner]} {
              dict set worst $corner $late_time
            }
            if {$time + [offset $pin $corner early] < [dict get $earliest $clock $corner]} {
              set legal 0
            }
          }
        }
        set report [join [lmap corner $::env(CORNERS) {
          format "%s %.1f to %.1f ps" $corner [dict get $before $corner] [dict get $worst $corner] }] ", "]
        utl::info FLW 982 "[$branch getName] split for $buffer_name from [$feed getName]: $report[expr {$legal ? "" : ", earlier than the earliest register"}]"
        if {$legal && [dict get $worst slow] < [dict get $before slow] &&
            ($best eq "" || [dict get $worst slow] < [lindex $best 1])} {
          set best [list $feed [dict get $worst slow] $report]
        }
      }
      if {$best ne ""} {
        lassign $best feed - report
        [$copy findITerm A] connect $feed
        utl::info FLW 977 "[$branch getName] split for $buffer_name ([llength $sink_entries] sinks) from [$feed getName]: $report"
        incr kept
      } else {
        $input connect $old_net
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
        utl::info FLW 978 "[$branch getName] left for $buffer_name ([llength $sink_entries] sinks), since no split makes it earlier"
      }
      incr index
    }
    utl::info FLW 979 "$kept of [dict size $splits] branch buffers split for late sinks"
    read_extraction
  }
}
