# Repair after the tree

# Leaf parents
# The tree builder puts each branch buffer at the geometric middle of its
# part of the die, but the sinks are not spread evenly (the engine tiles hold
# none). A last branch can then run 100 um to a leaf at the edge and cost it
# up to 99 ps, so each buffer that drives leaves is moved to their middle.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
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
  # 40 ps.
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
  for {set stage 0} {$stage < $macro_stages && $macro_count > 0} {incr stage} {
    insert_buffer -net [[[lindex $macro_iterms 0] getNet] getName] -load_pins $macro_loads -buffer_cell $cell \
      -location [list [expr {$x_sum / $macro_count}] [expr {$y_sum / $macro_count}]] \
      -buffer_name clock_macro_$stage -net_name clock_macro_$stage
  }
  utl::info FLW 944 "$port: $macro_stages more stages ahead of $macro_count macro branches"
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

# Port budgets count from the clock's mean arrival, which the SDC can find
# only once the tree exists, so the SDC is read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
