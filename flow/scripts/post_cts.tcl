# Repair after the tree

# Memories onto the register tree
# Each memory clock pin joins the register leaf whose buffer is nearest to
# it, so that a memory is clocked with the registers around it.
if {[info exists ::memory_clock_pins] && [llength $::memory_clock_pins] > 0} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach root [lsort -unique [lmap entry $::memory_clock_pins { lindex $entry 2 }]] {
    set queue [list [$block findNet $root]]
    set found {}
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
          incr registers
        } elseif {[string match BUF* $master]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
      if {$registers > 0 && [$net getName] ne $root} {
        lappend found $net
      }
    }
    dict set leaves $root $found
  }

  foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name root
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best NULL
    set best_distance 0
    foreach net [dict get $leaves $root] {
      foreach driver [$net getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} {
          continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 941 "no register leaf of $root for $inst_name/$pin_name"
    }
    $iterm connect $best
    utl::info FLW 942 "$inst_name/$pin_name on [$best getName],\
 [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um from its buffer"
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
