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
      set time [clock_arrival $pin $corner $clock]
      if {$time ne ""} {
        dict set times [get_full_name $pin] $clock $corner $time
      }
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
# A sink later than ECO_LATE_CLOCK ps at the slow corner gets an earlier
# driver. An engine's clock pin counts as a sink with its own tree's latency
# past the pin (ECO_ENGINE_TREE, earliest and latest at each corner). The
# late sinks are grouped by the branch buffer that drives their sink buffer:
# - A branch buffer that drives only the group's sink buffers, one of them,
#   is a delay buffer in series, and it is taken out: the sink buffer moves
#   onto the branch buffer's input net.
# - A branch buffer that also drives other loads gets one copy on its own
#   input net, placed halfway between it and the middle of the group's sink
#   buffers, which then hang on the copy alone.
# - A branch buffer whose loads are all in the group, more than one, moves
#   onto its own driver's input net, one stage earlier. On run top-23's base
#   route the tree builder's repair buffer wire8532 drove six leaves and an
#   SRAM's buffer, all of them late (355 to 364 ps at the leaves).
# No edit is made on a trunk net (the port's net or a net that a trunk
# buffer drives). On run top-18 a copy fed from the trunk net made every
# register branch 20 to 37 ps later at sign-off.
# Each edit is judged on every sink of the block, not only on those it moves:
# its estimated change of arrival (placement parasitics before and after the
# edit) is added to the extracted arrival. At the slow corner the edit stays
# only if the group's latest sink gets earlier, the block's latest sink gets
# no later, and no sink at or under the insertion limit (ECO_CLOCK_LIMIT)
# ends over it; and no clock's earliest sink may get earlier at either
# corner. A sink already over
# the limit may get later under the block's latest, because two late groups
# on one net each load the other's feed. On run top-18, where only the moved
# sinks were judged, the other register branches ended 20 to 37 ps later
# than before the pass.
if {[env_var_exists_and_non_empty ECO_LATE_CLOCK]} {
  set limit $::env(ECO_LATE_CLOCK)
  set ceiling $::env(ECO_CLOCK_LIMIT)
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

  # Every sink and clock, and the late ones
  set entries {}
  set late {}
  foreach pin $sinks {
    dict for {clock time} [clock_arrivals $pin slow] {
      lappend entries [list $pin $clock]
      if {![far_memory [get_full_name $pin]] && $time + [offset $pin slow late] > $limit} {
        lappend late [list $pin $clock]
      }
    }
  }
  utl::info FLW 976 [format "%d of %d clock sinks later than %.1f ps at the slow corner" [llength $late] \
    [llength $entries] $limit]

  # Port registers and the window about core_clk's mean arrival at its
  # registers, at each corner, on the base route's extraction
  set port_names {}
  set port_mean [dict create]
  if {[env_var_exists_and_non_empty ECO_PORT_WINDOW]} {
    source /opt/signoff/sdc.tcl
    foreach corner $::env(CORNERS) {
      dict set port_mean $corner [mean_clock_arrival core_clk $corner]
    }
    set port_names [lmap pin [port_registers core_clk] { get_full_name $pin }]
  }
  proc port_outside {times name corner} {
    global port_mean
    set offset [expr {[dict get $times $name core_clk $corner] - [dict get $port_mean $corner]}]
    return [expr {abs($offset) > $::env(ECO_PORT_WINDOW)}]
  }

  proc trunk_net {net} {
    set driver [driver_of $net]
    return [expr {$driver eq "NULL" || [string match clock_trunk_* [$driver getName]]}]
  }

  # Late sink buffers by branch buffer
  set groups [dict create]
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
    if {[trunk_net [[$branch findITerm A] getNet]]} {
      utl::info FLW 983 "[$branch getName] left for [$sink_buffer getName], since it hangs on a trunk net"
      continue
    }
    set name [$branch getName]
    set group_entries [expr {[dict exists $groups $name entries] ? [dict get $groups $name entries] : {}}]
    dict set groups $name buffers [$sink_buffer getName] 1
    dict set groups $name entries [linsert $group_entries end $entry]
  }

  # Estimated arrivals of all sinks, turned into predictions
  proc sink_times {extracted estimated after} {
    set times [dict create]
    dict for {name clocks} $after {
      dict for {clock corners} $clocks {
        dict for {corner time} $corners {
          if {[dict exists $extracted $name $clock $corner] && [dict exists $estimated $name $clock $corner]} {
            dict set times $name $clock $corner [expr {[dict get $extracted $name $clock $corner] + $time -
                                                       [dict get $estimated $name $clock $corner]}]
          }
        }
      }
    }
    return $times
  }
  proc earliest_of {times pins} {
    set earliest [dict create]
    dict for {name clocks} $times {
      set pin [dict get $pins $name]
      dict for {clock corners} $clocks {
        dict for {corner time} $corners {
          set time [expr {$time + [offset $pin $corner early]}]
          if {![dict exists $earliest $clock $corner] || $time < [dict get $earliest $clock $corner]} {
            dict set earliest $clock $corner $time
          }
        }
      }
    }
    return $earliest
  }

  # The judgement of an edit, on every sink. It keeps the edit (returns 1
  # and takes its predictions as current) only if the group's latest sink
  # gets earlier, the block's latest gets no later, no sink at or under the
  # limit ends over it, no clock's earliest sink gets earlier, and no port
  # register inside the port window (below) leaves it at either corner.
  proc judge_edit {subject kind count group_entries} {
    global current current_earliest extracted estimated entries pins ceiling port_names
    estimate_parasitics -placement
    set after [sink_times $extracted $estimated [arrivals $entries]]
    set before_late -1e9
    set after_late -1e9
    foreach entry $group_entries {
      lassign $entry pin clock
      set name [get_full_name $pin]
      set shift [offset $pin slow late]
      set before_late [expr {max($before_late, [dict get $current $name $clock slow] + $shift)}]
      set after_late [expr {max($after_late, [dict get $after $name $clock slow] + $shift)}]
    }
    set later 0
    set worst_other ""
    set block_before -1e9
    set block_after -1e9
    set block_latest ""
    dict for {name clocks} $after {
      set pin [dict get $pins $name]
      dict for {clock corners} $clocks {
        if {![dict exists $corners slow] || ![dict exists $current $name $clock slow]} {
          continue
        }
        set time [expr {[dict get $corners slow] + [offset $pin slow late]}]
        set was [expr {[dict get $current $name $clock slow] + [offset $pin slow late]}]
        set block_before [expr {max($block_before, $was)}]
        if {$time > $block_after} {
          set block_after $time
          set block_latest $name
        }
        if {$was <= $ceiling && $time > $ceiling} {
          incr later
          if {$worst_other eq "" || $time > [lindex $worst_other 1]} {
            set worst_other [list $name $time]
          }
        }
      }
    }
    set outside 0
    foreach name $port_names {
      foreach corner $::env(CORNERS) {
        if {[dict exists $current $name core_clk $corner] && [dict exists $after $name core_clk $corner] &&
            ![port_outside $current $name $corner] && [port_outside $after $name $corner]} {
          incr outside
        }
      }
    }
    set earlier {}
    set after_earliest [earliest_of $after $pins]
    dict for {clock corners} $after_earliest {
      dict for {corner time} $corners {
        if {[dict exists $current_earliest $clock $corner] && $time < [dict get $current_earliest $clock $corner] - 0.05} {
          lappend earlier [format "%s %s %.1f ps (was %.1f)" $clock $corner $time \
            [dict get $current_earliest $clock $corner]]
        }
      }
    }
    set report [format "%s %s for %d sink buffers: group's latest %.1f to %.1f ps, block's latest %.1f to %.1f ps (%s) at the slow corner" \
      $subject $kind $count $before_late $after_late $block_before $block_after $block_latest]
    if {$later > 0} {
      append report [format ", %d sinks pushed past the limit (latest %s at %.1f ps)" $later {*}$worst_other]
    }
    if {[llength $earlier] > 0} {
      append report ", earliest sink earlier: [join $earlier {, }]"
    }
    if {$outside > 0} {
      append report ", $outside port register arrivals pushed out of the port window"
    }
    utl::info FLW 982 $report
    if {$after_late < $before_late && $block_after <= $block_before + 0.05 && $later == 0 &&
        [llength $earlier] == 0 && $outside == 0} {
      set current $after
      set current_earliest $after_earliest
      return 1
    }
    return 0
  }

  # Branch nets (nets that drive buffers, not trunk nets) whose driver stands
  # within ECO_REPARENT_REACH um of a sink buffer and which the placement
  # estimate reaches at least EARLIER ps, and at most LATEST ps, before the
  # sink buffer's own feed, nearest first, as {net arrival distance}
  proc nearby_branches {sink_buffer earlier {latest 1e9}} {
    set block [ord::get_db_block]
    set feed [[$sink_buffer findITerm A] getNet]
    set feed_driver [driver_of $feed]
    if {$feed_driver eq "NULL"} {
      return {}
    }
    estimate_parasitics -placement
    update_arrivals
    set feed_pin [get_pins -quiet [$feed_driver getName]/Y]
    set feed_time [expr {$feed_pin eq "" ? "" : [clock_arrival $feed_pin slow core_clk]}]
    if {$feed_time eq ""} {
      return {}
    }
    set reach [expr {$::env(ECO_REPARENT_REACH) * [$block getDbUnitsPerMicron]}]
    lassign [$sink_buffer getLocation] x y
    set found {}
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL" ||
          [$output getNet] eq $feed || $inst eq $sink_buffer || [trunk_net [$output getNet]]} {
        continue
      }
      lassign [$inst getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance > $reach} {
        continue
      }
      set net [$output getNet]
      set branch 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set branch 1
        }
      }
      if {!$branch} {
        continue
      }
      set there [get_pins -quiet [$inst getName]/Y]
      set time_there [expr {$there eq "" ? "" : [clock_arrival $there slow core_clk]}]
      if {$time_there ne "" && $time_there < $feed_time - $earlier && $time_there >= $feed_time - $latest} {
        lappend found [list $net $time_there $distance]
      }
    }
    return [lsort -integer -index 2 $found]
  }

  if {[dict size $groups] > 0 || [llength $port_names] > 0} {
    set pins [dict create]
    foreach entry $entries {
      dict set pins [get_full_name [lindex $entry 0]] [lindex $entry 0]
    }
    set extracted [arrivals $entries]
    estimate_parasitics -placement
    set estimated [arrivals $entries]
    set current $extracted
    set current_earliest [earliest_of $current $pins]

    set index 0
    set kept 0
    dict for {branch_name group} $groups {
      set branch [$block findInst $branch_name]
      set feed [[$branch findITerm A] getNet]
      set branch_net [[$branch findITerm Y] getNet]
      set buffers [lmap name [dict keys [dict get $group buffers]] { $block findInst $name }]
      set loads 0
      foreach iterm [$branch_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        }
      }

      # The edit
      if {$loads == [llength $buffers] && $loads == 1} {
        set kind "taken out"
        foreach buffer $buffers {
          [$buffer findITerm A] connect $feed
        }
        [$branch findITerm A] disconnect
      } elseif {$loads == [llength $buffers]} {
        set parent [driver_of $feed]
        if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]] ||
            [trunk_net [[$parent findITerm A] getNet]]} {
          utl::info FLW 978 "$branch_name left, since all its $loads loads are late"
          continue
        }
        set kind "moved up"
        [$branch findITerm A] connect [[$parent findITerm A] getNet]
      } else {
        set kind "split"
        set sum_x 0
        set sum_y 0
        foreach buffer $buffers {
          lassign [$buffer getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        lassign [$branch getLocation] bx by
        set count [llength $buffers]
        set copy [odb::dbInst_create $block [$branch getMaster] eco_branch_$index]
        $copy setLocation [expr {($bx + $sum_x / $count) / 2}] [expr {($by + $sum_y / $count) / 2}]
        $copy setPlacementStatus PLACED
        set net [odb::dbNet_create $block eco_branch_net_$index]
        $net setSigType CLOCK
        [$copy findITerm A] connect $feed
        [$copy findITerm Y] connect $net
        foreach buffer $buffers {
          [$buffer findITerm A] connect $net
        }
        incr index
      }

      if {[judge_edit $branch_name $kind [llength $buffers] [dict get $group entries]]} {
        if {$kind eq "taken out"} {
          odb::dbInst_destroy $branch
          odb::dbNet_destroy $branch_net
        }
        utl::info FLW 977 "$branch_name $kind"
        incr kept
      } else {
        if {$kind eq "taken out"} {
          [$branch findITerm A] connect $feed
          foreach buffer $buffers {
            [$buffer findITerm A] connect $branch_net
          }
        } elseif {$kind eq "moved up"} {
          [$branch findITerm A] connect $feed
        } else {
          foreach buffer $buffers {
            [$buffer findITerm A] connect $branch_net
          }
          odb::dbInst_destroy $copy
          odb::dbNet_destroy $net
        }
        utl::info FLW 978 "$branch_name left as it was"
      }
    }
    utl::info FLW 979 "$kept of [dict size $groups] branch buffers changed for late sinks"

    # Late sink buffers onto an earlier branch
    # A sink buffer whose sinks are still late moves onto the nearest branch
    # net (one that drives buffers, not a trunk net) within
    # ECO_REPARENT_REACH um whose driver the placement estimate reaches at
    # least 20 ps before the sink buffer's own feed, the latest first, each
    # move judged on every sink like the edits above. On run top-23's base
    # route an L2 bank SRAM hung beside the leaf nearest to it was the latest
    # sink (387.2 ps at SS), behind the repair buffer above.
    set late_time [dict create]
    set late_entries [dict create]
    foreach entry $late {
      lassign $entry pin clock
      set time [expr {[dict get $current [get_full_name $pin] $clock slow] + [offset $pin slow late]}]
      set sink_buffer [driver_of [[sta::sta_to_db_pin $pin] getNet]]
      if {$time <= $limit || $sink_buffer eq "NULL" || ![string match BUF* [[$sink_buffer getMaster] getName]]} {
        continue
      }
      set key [$sink_buffer getName]
      if {![dict exists $late_time $key] || $time > [dict get $late_time $key]} {
        dict set late_time $key $time
      }
      dict lappend late_entries $key $entry
    }
    set order [lsort -real -decreasing -stride 2 -index 1 $late_time]
    set moved_buffers 0
    foreach {key time} $order {
      set sink_buffer [$block findInst $key]
      set feed [[$sink_buffer findITerm A] getNet]
      set found [nearby_branches $sink_buffer 20]
      if {$found eq ""} {
        utl::info FLW 953 "$key left, since no branch net within reach is 20 ps earlier than its feed"
        continue
      }
      set best [lindex $found 0 0]
      [$sink_buffer findITerm A] connect $best
      if {[judge_edit $key "moved onto [$best getName]" 1 [dict get $late_entries $key]]} {
        incr moved_buffers
        utl::info FLW 977 "$key moved onto [$best getName]"
      } else {
        [$sink_buffer findITerm A] connect $feed
        utl::info FLW 978 "$key left as it was"
      }
    }
    utl::info FLW 954 "$moved_buffers of [dict size $late_time] late sink buffers moved onto an earlier branch"

    # Port registers into the port window
    # Sign-off holds the registers on core_clk's port paths within 5% of the
    # period (41.65 ps) of the clock's mean arrival at its registers, at every
    # corner. A sink buffer that drives a port register later than the mean
    # plus ECO_PORT_WINDOW ps at either corner gets an earlier feed, each try
    # judged on every sink as above: first its feed's own feed, one stage
    # earlier, then the branch nets within reach that the estimate reaches at
    # least 5 ps before its feed, nearest first, leaving out those early
    # enough to take the group's earliest port register under the window;
    # four tries at most, stopping at the first that takes its port
    # registers into the window. A feed buffer left without loads is taken
    # out. A second round tries the groups still late again, since a move
    # can lighten the net that another group's try loaded. On run top-23b the incoming stream's registers on two leaves
    # behind the repair buffer wire8532 were up to 52.3 ps after a mean of
    # 295.7 ps at SS. The mean is held at its value on the base route's
    # extraction.
    if {[llength $port_names] > 0} {
      set port_moved 0
      foreach round {1 2} {
        set port_late [dict create]
        set port_entries [dict create]
        set outside 0
        foreach name $port_names {
          set late_here 0
          foreach corner $::env(CORNERS) {
            if {[dict exists $current $name core_clk $corner] &&
                [dict get $current $name core_clk $corner] > [dict get $port_mean $corner] + $::env(ECO_PORT_WINDOW)} {
              set late_here 1
            }
          }
          if {!$late_here} {
            continue
          }
          incr outside
          set pin [dict get $pins $name]
          set sink_buffer [driver_of [[sta::sta_to_db_pin $pin] getNet]]
          if {$sink_buffer eq "NULL" || ![string match BUF* [[$sink_buffer getMaster] getName]]} {
            continue
          }
          set key [$sink_buffer getName]
          set time [dict get $current $name core_clk slow]
          if {![dict exists $port_late $key] || $time > [dict get $port_late $key]} {
            dict set port_late $key $time
          }
          dict lappend port_entries $key [list $pin core_clk]
        }
        utl::info FLW 955 [format "round $round: %d of %d port registers later than the mean (%s) plus %.1f ps, on %d sink buffers" \
          $outside [llength $port_names] [join [lmap {corner mean} $port_mean { format "%s %.1f ps" $corner $mean }] ", "] \
          $::env(ECO_PORT_WINDOW) [dict size $port_late]]
        foreach {key time} [lsort -real -decreasing -stride 2 -index 1 $port_late] {
          set sink_buffer [$block findInst $key]
          set feed [[$sink_buffer findITerm A] getNet]
          set feed_driver [driver_of $feed]
          set kept_net $feed
          set earliest [tcl::mathfunc::min {*}[lmap entry [dict get $port_entries $key] {
            dict get $current [get_full_name [lindex $entry 0]] core_clk slow
          }]]
          set candidates {}
          if {$feed_driver ne "NULL" && [string match BUF* [[$feed_driver getMaster] getName]]} {
            set grand [[$feed_driver findITerm A] getNet]
            if {$grand ne "NULL" && ![trunk_net $grand]} {
              lappend candidates $grand
            }
          }
          set drop [expr {$earliest - ([dict get $port_mean slow] - $::env(ECO_PORT_WINDOW))}]
          foreach candidate [nearby_branches $sink_buffer 5 $drop] {
            lappend candidates [lindex $candidate 0]
          }
          foreach net [lrange $candidates 0 3] {
            [$sink_buffer findITerm A] connect $net
            if {![judge_edit $key "moved onto [$net getName] for the port window" 1 [dict get $port_entries $key]]} {
              [$sink_buffer findITerm A] connect $kept_net
              continue
            }
            set kept_net $net
            utl::info FLW 977 "$key moved onto [$net getName] for the port window"
            set inside 1
            foreach entry [dict get $port_entries $key] {
              foreach corner $::env(CORNERS) {
                if {[port_outside $current [get_full_name [lindex $entry 0]] $corner]} {
                  set inside 0
                }
              }
            }
            if {$inside} {
              break
            }
          }
          if {$kept_net eq $feed} {
            utl::info FLW 978 "$key left as it was"
            continue
          }
          incr port_moved
          set loads 0
          foreach iterm [$feed getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
              incr loads
            }
          }
          if {$loads == 0 && $feed_driver ne "NULL"} {
            utl::info FLW 977 "[$feed_driver getName] taken out, since it drives nothing now"
            odb::dbInst_destroy $feed_driver
            odb::dbNet_destroy $feed
          }
        }
      }
      set report {}
      foreach corner $::env(CORNERS) {
        set offsets [lmap name $port_names {
          expr {[dict exists $current $name core_clk $corner] ?
                [dict get $current $name core_clk $corner] - [dict get $port_mean $corner] : [continue]}
        }]
        lappend report [format "%s %+.1f to %+.1f ps" $corner [tcl::mathfunc::min {*}$offsets] \
          [tcl::mathfunc::max {*}$offsets]]
      }
      utl::info FLW 956 "$port_moved sink buffer moves for the port window;\
 port registers predicted about the mean: [join $report {, }]"
    }
    read_extraction
  }
}
