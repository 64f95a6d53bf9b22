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
