# Memory clock pins off the tree

# The tree builder would put the memories on the engines' macro tree and
# clock them well ahead of the registers around them. They are taken off here
# and hung on the nearest register leaf after the tree (post_cts.tcl).

set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || $net eq "NULL"} {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::memory_clock_pins] memory clock pins taken off the tree"

# Clock gates
# Each ICGx1 of the RTL is swapped for the SLVT ICGx3. The ICGx1 takes 61 ps
# to drive its branch, the slowest stage of the deepest branch (the status
# copy in the ring node).
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 947 "$gates clock gates swapped to [$gate_master getName]"
