# Repair after the tree

# Leaf parents
# The tree builder puts each branch buffer at the geometric middle of its
# part of the die, but the sinks are not spread evenly (the engine tiles hold
# none). A last branch can then run 100 um to a leaf at the edge and cost it
# up to 99 ps, so each buffer that drives leaves is moved to their middle.
# The tree builder's repair buffers on long branches (wire*) count as leaf
# parents too: one in run top-22 drove five leaves from 40 um away.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {!([string match clkbuf_* $name] || [string match wire* $name]) || [string match clkbuf_leaf_* $name] ||
      [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set leaves 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {[string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        incr leaves
      }
    }
  }
  if {$leaves > 0} {
    $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    incr moved
  }
}
utl::info FLW 946 "$moved leaf parents moved to the middle of their leaves"

# Clock trunk
# The tree builder reaches its two roots (registers and macros) from the pin
# beside the keep-out with wire buffers over long hops, and the root of the
# register tree in the middle of the die is one more stage. The wire
# buffers and these three roots are removed, and a chain of large buffers,
# one every CLOCK_TRUNK um, runs from the pin to the middle and
# drives the first branches directly.
if {[env_var_exists_and_non_empty CLOCK_TRUNK]} {
  lassign $::env(CLOCK_TRUNK) port spacing macro_stages
  set cell [lindex $::env(CTS_BUF_LIST) 0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set chain {}
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
  }
  set roots {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend roots [[$iterm getInst] getName]
    }
  }
  if {[llength $roots] > 0} {
    remove_buffers {*}$roots
  }
  set removed $roots
  set roots {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match clkbuf_0_*_regs [[$iterm getInst] getName]]} {
      lappend roots [[$iterm getInst] getName]
    }
  }
  if {[llength $roots] > 0} {
    remove_buffers {*}$roots
  }
  lappend removed {*}$roots

  set net [$bterm getNet]
  set target_x 0.0
  set target_y 0.0
  set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set target_x [expr {$target_x + double($x) / $dbu / [llength $loads]}]
    set target_y [expr {$target_y + double($y) / $dbu / [llength $loads]}]
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set core [$block getCoreArea]
  set start_x [expr {double($pin_x) / $dbu}]
  set start_y [expr {max(double($pin_y), [$core yMin] + 2 * $dbu) / $dbu}]
  set length [expr {abs($target_x - $start_x) + abs($target_y - $start_y)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  for {set index 0} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set x [expr {$start_x + $fraction * ($target_x - $start_x)}]
    set y [expr {$start_y + $fraction * ($target_y - $start_y)}]
    insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
      -buffer_name clock_trunk_$index -net_name clock_trunk_$index
    set net [[lindex $loads 0] getNet]
  }
  utl::info FLW 943 "$port trunk: [llength $chain] wire buffers and the roots $removed replaced by [expr {$count + 1}] $cell\
 over [format %.0f $length] um to [llength $loads] loads"

  # Trunk wires get twice the spacing but keep the plain width. A wide wire
  # joined to a via or a plain wire forms a non-rectangular shape, which the
  # PDK forbids on M4 to M7 (M5.AUX.3).
  create_ndr -name clock_trunk -spacing {M2:M7 *2}
  set trunk_nets [list [[$bterm getNet] getName]]
  foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
      lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    }
  }
  foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
  }

  # The engine branches get macro_stages more buffers at the end of the trunk
  # so that they do not run ahead of the registers. The tree builder balances
  # them against a register tree estimate that global routing makes 30 to
  # 40 ps slower, and the fast corner shortens the engine trees by a further
  # 40 ps. With macro_stages set to auto, the tree builder's delay buffers
  # come out first, and the stages are chosen by estimated arrival (below).
  if {$macro_stages eq "auto"} {
    set padding {}
    foreach inst [$block getInsts] {
      if {[string match delaybuf_*_$port [$inst getName]]} {
        lappend padding [$inst getName]
      }
    }
    if {[llength $padding] > 0} {
      remove_buffers {*}$padding
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  }
  set macro_loads {}
  set macro_iterms {}
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $loads {
    set queue [list [[[$iterm getInst] findITerm Y] getNet]]
    set block_found 0
    while {[llength $queue] > 0 && !$block_found} {
      set next [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$next eq "NULL"} {
        continue
      }
      foreach sink [$next getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$master getType] eq "BLOCK" && ![string match fake* [$master getName]]} {
          set block_found 1
        } elseif {[$sink getIoType] eq "INPUT" && [string match BUF* [$master getName]]} {
          lappend queue [[[$sink getInst] findITerm Y] getNet]
        }
      }
    }
    if {$block_found} {
      lappend macro_iterms $iterm
      lappend macro_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] x y
      set x_sum [expr {$x_sum + double($x) / $dbu}]
      set y_sum [expr {$y_sum + double($y) / $dbu}]
    }
  }
  set macro_count [llength $macro_loads]
  set macro_port $port
  for {set stage 0} {[string is integer $macro_stages] && $stage < $macro_stages && $macro_count > 0} {incr stage} {
    insert_buffer -net [[[lindex $macro_iterms 0] getNet] getName] -load_pins $macro_loads -buffer_cell $cell \
      -location [list [expr {$x_sum / $macro_count}] [expr {$y_sum / $macro_count}]] \
      -buffer_name clock_macro_$stage -net_name clock_macro_$stage
  }
  utl::info FLW 944 "$port: $macro_stages more stages ahead of $macro_count macro branches"
}

# Memories that get a branch of their own (see below) are left out here.
set far_pins {}
if {[env_var_exists_and_non_empty MEMORY_BRANCH] && [info exists ::memory_clock_pins]} {
  set rest {}
  foreach entry $::memory_clock_pins {
    set far 0
    foreach pattern $::env(MEMORY_BRANCH) {
      if {[string match $pattern [lindex $entry 0]]} {
        set far 1
      }
    }
    if {$far} {
      lappend far_pins $entry
    } else {
      lappend rest $entry
    }
  }
  set ::memory_clock_pins $rest
}

# Memories onto the register tree
# Each memory gets a separate buffer, fed from the net that feeds the
# nearest register leaf, so that it is clocked with the registers around it.
# The buffer stands beside that leaf's buffer and not at the memory pins,
# because the rows along the bank row have a poor supply (1.7% IR drop).
# The tree builder also leaves a few registers on a branch net, up to 100 um
# from its buffer (157 ps of clock slew at sign-off), so those move to their
# nearest leaf first.
proc nearest_driver {nets x y} {
  set best NULL
  set best_distance 0
  foreach net $nets {
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  return $best
}

if {[info exists ::memory_clock_pins] && [llength $::memory_clock_pins] > 0} {
  set block [ord::get_db_block]
  set cell [lindex $::env(CTS_BUF_LIST) end]
  set leaves [dict create]
  set strays {}
  foreach root [lsort -unique [lmap entry $::memory_clock_pins { lindex $entry 2 }]] {
    set queue [list [$block findNet $root]]
    set found {}
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set registers {}
      set buffers 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
          lappend registers $iterm
        } elseif {[string match BUF* $master]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
      if {[llength $registers] > 0 && $buffers == 0 && [$net getName] ne $root} {
        lappend found $net
      } elseif {[llength $registers] > 0} {
        lappend strays {*}$registers
      }
    }
    dict set leaves $root $found
    foreach iterm $strays {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set driver [nearest_driver $found $pin_x $pin_y]
      if {$driver ne "NULL"} {
        set best [$driver getNet]
        $iterm disconnect
        $iterm connect $best
        utl::info FLW 945 "[[$iterm getInst] getName] moved onto [$best getName]"
      }
    }
    set strays {}
  }

  set pins_of [dict create]
  foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name root
    dict lappend pins_of [list $inst_name $root] $pin_name
  }
  set index 0
  dict for {key pin_names} $pins_of {
    lassign $key inst_name root
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [nearest_driver [dict get $leaves $root] $pin_x $pin_y]
    if {$best eq "NULL"} {
      utl::error FLW 941 "no register leaf of $root for $inst_name"
    }
    set parent [[[$best getInst] findITerm A] getNet]
    set load_pins {}
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $parent
      lappend load_pins [get_pins $inst_name/$pin_name]
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$best getInst] getLocation] leaf_x leaf_y
    insert_buffer -net [$parent getName] -load_pins $load_pins -buffer_cell $cell \
      -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
      -buffer_name memory_clock_$index -net_name memory_clock_$index
    utl::info FLW 942 "$inst_name ($pin_names) on [$parent getName] beside [[$best getInst] getName]"
    incr index
  }
}

# Branch of its own for far memories
# The memories in MEMORY_BRANCH stand at the die's east edge, far from the
# register leaves around them. Hung on their nearest leaf's parent, they share
# a branch buffer that drives long wires to eight loads, and sign-off clocks
# them last of all sinks (the dump queue SRAM at 355.8 ps at SS in runs top-13
# to top-15, against a limit of 350 ps). They get a chain of buffers from the
# trunk's end instead, laid along the straight line to their clock pins and
# kept out of the macros, ending in one buffer per memory beside its pins.
# The number of stages is the one whose estimated arrival at the memory pins
# comes nearest to the median arrival at the top's register clock pins, so
# that these memories land in the middle of the register sinks.
proc free_spot {x y margin} {
  # Nearest point outside every macro, grown by the margin, in DBU
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $margin}]
      set x1 [expr {[$box xMax] + $margin}]
      set y0 [expr {[$box yMin] - $margin}]
      set y1 [expr {[$box yMax] + $margin}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

proc register_median {corner clock} {
  set times {}
  update_arrivals
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set time [clock_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set times [lsort -real $times]
  return [lindex $times [expr {[llength $times] / 2}]]
}

# Engine branches, by their estimated arrival
# The tree builder pads the engine and clock gate branches with delay
# buffers to match its own estimate of the register tree, and that estimate
# swings with the placement (4 on core_clk in run top-21, 6 in run top-22,
# which put the engines and the gated registers 40 to 50 ps late). With macro_stages set to
# auto, those delay buffers are removed and stages are added ahead of the
# engines one at a time while the estimated arrival at their sinks (the
# pin plus the middle of the engine tree, ECO_ENGINE_TREE) comes nearer to
# the register median.
if {[info exists macro_stages] && $macro_stages eq "auto" && $macro_count > 0} {
  source [file join [file dirname $::env(POST_CTS_TCL)] clock_arrival.tcl]
  lassign [dict get $::env(ECO_ENGINE_TREE) slow] tree_early tree_late
  set tree [expr {($tree_early + $tree_late) / 2.0}]
  set engine_pins {}
  foreach engine [get_cells -quiet -hierarchical -filter "ref_name == corr_engine"] {
    foreach pin [get_pins -of_objects $engine] {
      if {[string match */core_clk [get_full_name $pin]]} {
        lappend engine_pins $pin
      }
    }
  }

  proc engine_arrival {pins tree port} {
    estimate_parasitics -placement
    update_arrivals
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_arrival $pin slow $port]}]
    }
    return [expr {$sum / [llength $pins] + $tree}]
  }

  set median [register_median slow $macro_port]
  set arrival [engine_arrival $engine_pins $tree $macro_port]
  set stage 0
  utl::info FLW 951 [format "%s: %d delay buffers removed, engines %.1f ps, register median %.1f ps" \
    $macro_port [llength $padding] $arrival $median]
  while {$stage < 6 && $arrival < $median} {
    insert_buffer -net [[[lindex $macro_iterms 0] getNet] getName] -load_pins $macro_loads -buffer_cell $cell \
      -location [list [expr {$x_sum / $macro_count}] [expr {$y_sum / $macro_count}]] \
      -buffer_name clock_macro_$stage -net_name clock_macro_$stage
    set next [engine_arrival $engine_pins $tree $macro_port]
    utl::info FLW 951 [format "%s: %d stages ahead of the engines, engines %.1f ps" $macro_port [expr {$stage + 1}] $next]
    if {abs($next - $median) > abs($arrival - $median)} {
      remove_buffers clock_macro_$stage
      break
    }
    set arrival $next
    incr stage
  }
  utl::info FLW 952 [format "%s: %d stages kept ahead of the engines, engines %.1f ps, register median %.1f ps" \
    $macro_port $stage $arrival $median]
}

if {[info exists far_pins] && [llength $far_pins] > 0} {
  source [file join [file dirname $::env(POST_CTS_TCL)] clock_arrival.tcl]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain_cell [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set last_cell [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  set margin [expr {round(2.0 * $dbu)}]

  # Trunk's end: the last trunk buffer and the net it drives
  set last ""
  foreach inst [$block getInsts] {
    if {[regexp {^clock_trunk_([0-9]+)$} [$inst getName] -> index] && ($last eq "" || $index > [lindex $last 0])} {
      set last [list $index $inst]
    }
  }
  if {$last eq ""} {
    utl::error FLW 948 "MEMORY_BRANCH needs the clock trunk (CLOCK_TRUNK)"
  }
  set trunk_buffer [lindex $last 1]
  set trunk_net [[$trunk_buffer findITerm Y] getNet]
  lassign [$trunk_buffer getLocation] start_x start_y

  # Memory pins and the end point beside them, on the side that faces the core
  set memories [dict create]
  set end_x 0.0
  set end_y 0.0
  foreach entry $far_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    dict lappend memories $inst_name [list $iterm $x $y]
    set end_x [expr {$end_x + $x / double([llength $far_pins])}]
    set end_y [expr {$end_y + $y / double([llength $far_pins])}]
  }

  set median [register_median slow $port]
  set best ""
  set serial 0
  foreach stages {1 2 3 4 5 6} {
    # Chain from the trunk's end towards the memories
    set created {}
    set nets {}
    set net $trunk_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set fraction [expr {double($stage) / ($stages + 1)}]
      lassign [free_spot [expr {round($start_x + $fraction * ($end_x - $start_x))}] \
                 [expr {round($start_y + $fraction * ($end_y - $start_y))}] $margin] x y
      set inst [odb::dbInst_create $block $chain_cell memory_branch_${serial}_$stage]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block memory_branch_net_${serial}_$stage]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      lappend created $inst
      lappend nets $net
    }
    # One buffer per memory beside its pins
    set memory_index 0
    dict for {inst_name pins} $memories {
      set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / double([llength $pins]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 2 }]] / double([llength $pins]))}]
      lassign [free_spot $x $y $margin] x y
      set inst [odb::dbInst_create $block $last_cell memory_branch_${serial}_m$memory_index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set leaf [odb::dbNet_create $block memory_branch_net_${serial}_m$memory_index]
      $leaf setSigType CLOCK
      [$inst findITerm Y] connect $leaf
      foreach pin $pins {
        [lindex $pin 0] connect $leaf
      }
      lappend created $inst
      lappend nets $leaf
      incr memory_index
    }

    estimate_parasitics -placement
    update_arrivals
    set late 0.0
    foreach entry $far_pins {
      lassign $entry inst_name pin_name
      set time [clock_arrival [get_pins $inst_name/$pin_name] slow $port]
      set late [expr {max($late, $time)}]
    }
    utl::info FLW 949 [format "memory branch of %d stages: %.1f ps at the memory pins, register median %.1f ps" \
      $stages $late $median]
    set stop [expr {$late > $median}]
    if {$best eq "" || abs($late - $median) < abs([lindex $best 1] - $median)} {
      if {$best ne ""} {
        lassign $best - - old_created old_nets
        foreach inst $old_created {
          odb::dbInst_destroy $inst
        }
        foreach old $old_nets {
          odb::dbNet_destroy $old
        }
      }
      set best [list $stages $late $created $nets]
    } else {
      foreach entry $far_pins {
        lassign $entry inst_name pin_name
        [[$block findInst $inst_name] findITerm $pin_name] disconnect
      }
      foreach inst $created {
        odb::dbInst_destroy $inst
      }
      foreach old $nets {
        odb::dbNet_destroy $old
      }
      # Pins back on the kept chain
      lassign $best - - kept_created kept_nets
      set memory_index 0
      dict for {inst_name pins} $memories {
        foreach pin $pins {
          [lindex $pin 0] connect [lindex $kept_nets end-[expr {[dict size $memories] - 1 - $memory_index}]]
        }
        incr memory_index
      }
    }
    incr serial
    if {$stop} {
      break
    }
  }
  lassign $best stages late
  utl::info FLW 950 [format "memory branch kept: %d stages from %s, %.1f ps at %s, register median %.1f ps" \
    $stages [$trunk_buffer getName] $late [join [dict keys $memories] ", "] $median]
}

# Clock buffers onto fed rows (supply_feeds.tcl), before the legalization
# below
if {[env_var_exists_and_non_empty SUPPLY_FEED_REACH]} {
  source [file join [file dirname $::env(POST_CTS_TCL)] supply_feeds.tcl]
  move_to_feeds [clock_buffers]
}

# Port budgets count from the clock's mean arrival, which the SDC can find
# only once the tree exists, so the SDC is read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
# Legalization can put a clock buffer back on a row end, so the move is made
# once more and legalized again.
if {[env_var_exists_and_non_empty SUPPLY_FEED_REACH] && [move_to_feeds [clock_buffers]] > 0} {
  detailed_placement
}
check_placement -verbose
