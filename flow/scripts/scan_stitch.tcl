# Scan chains stitched by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {10.0 * $dbu}]

# ORFS sources this inside a procedure, so the procedures below share
# the buffer through the global namespace.
lassign $::env(SCAN_PORT_BUFFER) buffer_name ::scan_buffer_in ::scan_buffer_out
set ::scan_buffer [[ord::get_db] findMaster $buffer_name]

proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {none {}}
}

# Follow a clock pin back through buffers, inverters and gates to its port
proc clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind source
    if {$kind ne "inst"} {
      return $source
    }
    set next NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {A CLK}} {
          set next [$iterm getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# A flop fed from a port or from another domain may be a synchronizer's first
# stage, which must not end a chain. The source flop's QN reaches it through
# the inverter of the scan flop mapping, so inverters are passed like buffers.
proc ends_badly { inst domain domains } {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [driver_of $net] kind source
  while {$kind eq "inst" && [regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
    lassign [driver_of [[$source findITerm A] getNet]] kind source
  }
  if {$kind eq "port"} {
    return 1
  }
  if {$kind eq "inst" && [dict exists $domains [$source getName]]} {
    return [expr {[dict get $domains [$source getName]] ne $domain}]
  }
  return 0
}

# Flops in 10 um bands, read alternately east and west
proc serpentine { insts band_height } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# The port buffer that the scan ports need, placed at the pin
proc port_buffer { bterm inner_net direction } {
  set block [ord::get_db_block]
  set buffer_master $::scan_buffer
  set buffer_in $::scan_buffer_in
  set buffer_out $::scan_buffer_out
  set name "scan_port_[regsub -all {[\[\]]} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $buffer_master "${name}buf"]
  set outer [$bterm getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block "${name}net"]
    $bterm connect $outer
  }
  if {$direction eq "in"} {
    [$buffer findITerm $buffer_in] connect $outer
    [$buffer findITerm $buffer_out] connect $inner_net
  } else {
    [$buffer findITerm $buffer_in] connect $inner_net
    [$buffer findITerm $buffer_out] connect $outer
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Old scan output driver (tie cell or port buffer) removed
proc release_output { bterm } {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  lassign [driver_of $net] kind source
  if {$kind eq "inst" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    set inputs [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $source
    foreach input $inputs {
      if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
    }
    return
  }
  $bterm disconnect
}

proc stitch { flops scan_in scan_out domain domains } {
  set block [ord::get_db_block]
  set last [lindex $flops end]
  if {[ends_badly $last $domain $domains]} {
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $flops $index]
      if {![ends_badly $candidate $domain $domains]} {
        set flops [concat [lreplace $flops $index $index] [list $candidate]]
        break
      }
    }
  }

  set head [odb::dbNet_create $block "scan_head_[regsub -all {[\[\]]} [$scan_in getName] _]"]
  port_buffer $scan_in $head in
  set previous $head
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }
  release_output $scan_out
  port_buffer $scan_out $previous out
  utl::info FLW 903 "chain [$scan_in getName] -> [$scan_out getName]: [llength $flops] flops of $domain"
}

# Scan flops and their domains
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domains [$inst getName] [clock_domain $inst]
  }
}

# Chains
# The engine has one chain on its scalar ports. At the top the RTL already
# wires the engines' chains to some scan bits, and the free bits take the
# domains of SCAN_CHAINS in order. A domain named more than once is cut into
# equal parts of its serpentine.
set chains {}
if {[$block findBTerm scan_in] ne "NULL"} {
  set domain [dict get $domains [[lindex $flops 0] getName]]
  lappend chains [list [$block findBTerm scan_in] [$block findBTerm scan_out] $domain]
} else {
  set free {}
  for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free $bit
    }
  }
  if {[llength $free] < [llength $::env(SCAN_CHAINS)]} {
    utl::error FLW 904 "[llength $free] free scan bits for [llength $::env(SCAN_CHAINS)] chains"
  }
  foreach domain $::env(SCAN_CHAINS) bit [lrange $free 0 [expr {[llength $::env(SCAN_CHAINS)] - 1}]] {
    lappend chains [list [$block findBTerm "scan_in\[$bit\]"] [$block findBTerm "scan_out\[$bit\]"] $domain]
  }
}

foreach domain [lsort -unique [lmap chain $chains { lindex $chain 2 }]] {
  set members [lmap flop $flops { expr {[dict get $domains [$flop getName]] eq $domain ? $flop : [continue]} }]
  set ordered [serpentine $members $band_height]
  set own [lmap chain $chains { expr {[lindex $chain 2] eq $domain ? $chain : [continue]} }]
  set parts [llength $own]
  set size [expr {int(ceil(double([llength $ordered]) / $parts))}]
  for {set part 0} {$part < $parts} {incr part} {
    set chain [lindex $own $part]
    set start [expr {$part * $size}]
    set slice [lrange $ordered $start [expr {$start + $size - 1}]]
    if {[llength $slice] == 0} {
      utl::error FLW 905 "no $domain flops for [[lindex $chain 0] getName]"
    }
    stitch $slice [lindex $chain 0] [lindex $chain 1] $domain $domains
  }
}

set loose [lmap flop $flops { expr {[[$flop findITerm SI] getNet] eq "NULL" ? [$flop getName] : [continue]} }]
if {[llength $loose] > 0} {
  utl::warn FLW 906 "[llength $loose] scan flops in no chain, first [lindex $loose 0] ([dict get $domains [lindex $loose 0]])"
}
