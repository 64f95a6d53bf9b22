# Memory clock feeds chosen by arrival (probe, not part of the flow)

# Run on run top-15's tree database as an ORFS 'run' script after 4_1_cts,
# with MEMORY_FEED_CANDIDATES = 4 and MEMORY_FEED_TOLERANCE = 10. It was
# stopped after five memories, because placement parasitics rank the memory
# clocks unlike sign-off (runs/release-run.rst, "Memory clock feeds by
# arrival"). It is kept for the ECO, which reads sign-off's extraction.

# post_cts.tcl hangs each memory's clock buffer on the parent of the register
# leaf nearest the memory. That parent can be a branch buffer that drives
# long wires: in runs top-13 to top-15 it made the dump queue SRAM
# u_chan_mgr.u_queue_0 the latest sink of the design (355.8 ps at SS, 8 ps
# after the latest register). Here each memory whose clock arrives more than
# MEMORY_FEED_TOLERANCE ps from the median of the top's register clock pins
# is tried on the parents of its MEMORY_FEED_CANDIDATES nearest register
# leaves, with its buffer beside each leaf in turn, and kept where its
# arrival is nearest that median. Arrivals are late rise arrivals with
# placement parasitics. It runs in a session of its own after the tree
# stage, because in the tree stage's session the memory pins, joined to the
# tree by odb, had no arrivals.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
sta::worst_slack_cmd max

proc rise_arrival {pin} {
  set late ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$late eq "" || $time > $late} {
        set late $time
      }
    }
  }
  $paths finish
  if {$late eq ""} {
    utl::error FLW 970 "no clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc is_register {master} {
  expr {[string match SDFH* $master] || [string match DFF* $master]}
}

# A buffer's input moves to another net through the timer's own commands, so
# that its arrivals follow.
proc move_feed {buffer net x y} {
  set pin [get_pins [$buffer getName]/A]
  set old [[$buffer findITerm A] getNet]
  if {$old ne $net} {
    disconnect_pin [$old getName] $pin
    connect_pin [$net getName] $pin
  }
  $buffer setLocation $x $y
  estimate_parasitics -placement
  # Arrivals are found again only when a slack is asked for.
  sta::worst_slack_cmd max
}

set block [ord::get_db_block]
set times {}
foreach pin [all_registers -clock_pins] {
  if {[is_register [get_name [[$pin instance] liberty_cell]]]} {
    lappend times [rise_arrival $pin]
  }
}
if {[llength $times] == 0} {
  utl::error FLW 971 "no register clock pins"
}
set times [lsort -real $times]
set target [lindex $times [expr {[llength $times] / 2}]]
utl::info FLW 972 "median register clock arrival [format %.1f $target] ps over [llength $times] pins"

# Register leaves of core_clk: tree buffers whose output drives registers
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*core_clk* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_register [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
utl::info FLW 973 "[llength $leaves] register leaves of core_clk"

set moved 0
set memories 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_iterms [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
  if {[llength $clock_iterms] == 0} {
    continue
  }
  incr memories
  set first [lindex $clock_iterms 0]
  set buffer NULL
  foreach iterm [[$first getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 974 "[$inst getName] has no clock buffer of its own"
  }
  set input [$buffer findITerm A]
  set pin [get_pins [$inst getName]/[[$first getMTerm] getName]]
  set now [rise_arrival $pin]
  if {abs($now - $target) <= $::env(MEMORY_FEED_TOLERANCE)} {
    continue
  }

  lassign [$first getAvgXY] found pin_x pin_y
  set by_distance {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    lappend by_distance [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  set by_distance [lsort -real -index 0 $by_distance]
  set best [list [expr {abs($now - $target)}] [$input getNet] {*}[$buffer getLocation] $now]
  foreach candidate [lrange $by_distance 0 [expr {$::env(MEMORY_FEED_CANDIDATES) - 1}]] {
    set leaf [lindex $candidate 1]
    set parent [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] x y
    move_feed $buffer $parent $x $y
    set time [rise_arrival $pin]
    if {abs($time - $target) < [lindex $best 0]} {
      set best [list [expr {abs($time - $target)}] $parent $x $y $time]
    }
  }
  lassign $best distance parent x y time
  move_feed $buffer $parent $x $y
  utl::info FLW 975 "[$inst getName]: [format %.1f $now] ps, now [format %.1f [rise_arrival $pin]] ps\
 on [$parent getName] ([format %.1f $time] ps when tried)"
  incr moved
}
utl::info FLW 976 "$moved of $memories memory feeds tried again"

detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/4_cts.odb
