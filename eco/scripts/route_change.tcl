# Route the changed nets of a patched top, every other net held as it is

set start [clock seconds]
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]

# Technology, cells and macros
# The session starts from the DEF, because the same steps crashed from the
# .odb ('signoff help closing', section "ECOs (seen on sky130hd)").
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform/lef/$memory.lef
}
read_lef $::env(ENGINE_LEF)
read_def $::env(PATCHED_DEF)

set block [ord::get_db_block]

# PLL keep-out
# write_def leaves out routing obstructions, so the floorplan's keep-out at
# the die's southwest corner (keepout.tcl, KEEPOUT_SIZE) is drawn again on
# every routing layer.
set keepout_size [expr {[info exists ::env(KEEPOUT_SIZE)] ? $::env(KEEPOUT_SIZE) : 20}]
set keepout [expr {round($keepout_size * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [expr {[$die xMin] + $keepout}] [expr {[$die yMin] + $keepout}]
  }
}

# Changed nets
set changed [dict create]
set list [open $::env(CHANGED_NETS)]
foreach name [split [read $list] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 990 "changed net $name is not in the DEF"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 991 "changed net $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL"} {
    utl::warn FLW 992 "changed net $name still has wiring, which is routed again"
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed $name $net
}
close $list
utl::info FLW 993 "[dict size $changed] changed nets"

# Held wiring
# Each held net becomes special and its wire is copied, box by box, into
# special wiring, so that both routers see it as fixed metal of that net and
# neither can rip it up. Segments get the extension that DEF gives a routed
# wire (half the width unless the point carries its own), and patches and
# vias are copied as they stand. The decoder's getRect has no Tcl binding, so
# a patch's four offsets are read from the wire's data behind its opcode.
# One decoder serves every net: one created and deleted for each net
# corrupted the heap (malloc_consolidate abort, then a hang).
proc hold_net {net decoder} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $decoder begin $wire
  set boxes 0
  set layer NULL
  set rule NULL
  set width 0
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set rule NULL
        set width [$layer getWidth]
        set previous {}
      } \
      $::odb::dbWireDecoder_RULE {
        set rule [[$decoder getRule] getNonDefaultRule]
        set width [[$decoder getRule] getWidth]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y extension
        } else {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        }
        if {$previous ne {}} {
          lassign $previous x0 y0 extension0
          set half [expr {$width / 2}]
          if {$y0 == $y} {
            set box [list [expr {min($x0, $x) - ($x0 < $x ? $extension0 : $extension)}] [expr {$y - $half}] \
                          [expr {max($x0, $x) + ($x0 < $x ? $extension : $extension0)}] [expr {$y - $half + $width}]]
          } else {
            set box [list [expr {$x - $half}] [expr {min($y0, $y) - ($y0 < $y ? $extension0 : $extension)}] \
                          [expr {$x - $half + $width}] [expr {max($y0, $y) + ($y0 < $y ? $extension : $extension0)}]]
          }
          odb::dbSBox_create $swire $layer {*}$box NONE
          incr boxes
        }
        set previous [list $x $y $extension]
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        lassign $previous x y
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        odb::dbSBox_create $swire $via $x $y NONE
        incr boxes
        set layer [$decoder getLayer]
        set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
        set width [expr {$layer_rule eq "NULL" ? [$layer getWidth] : [$layer_rule getWidth]}]
        set previous [list $x $y [expr {$width / 2}]]
      } \
      $::odb::dbWireDecoder_RECT {
        lassign $previous x y
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] dx1 dy1 dx2 dy2
        odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
        incr boxes
      }
  }
  odb::dbWire_destroy $wire
  return $boxes
}

set decoder [odb::dbWireDecoder]
set held 0
set boxes 0
set bare {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare [$net getName]
  }
  incr boxes [hold_net $net $decoder]
  incr held
}
utl::info FLW 994 "$held nets held as special wiring ($boxes boxes)"
if {[llength $bare] > 0} {
  utl::warn FLW 995 "[llength $bare] unlisted nets have pins but no wiring and stay unrouted: [lrange $bare 0 9]"
}
utl::info FLW 996 "held wiring ready after [expr {[clock seconds] - $start}] s"

# Global route
# Signal layers and adjustment as in the release's global route
# (grt_repair.tcl). The session has no SDC, so the router finds no clock
# nets and a changed clock leaf is routed on the signal layers.
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose
utl::info FLW 997 "global route done after [expr {[clock seconds] - $start}] s"

# Detailed route
# Pin access ignores the held wiring, so a new cell under dense held M2 can
# have every access point of a pin covered, which ends in an M2 short there
# after all iterations. Eight access points a pin leave the router other
# tracks, and cleared such a short in the second trial.
set access_points [expr {[info exists ::env(MIN_ACCESS_POINTS)] ? $::env(MIN_ACCESS_POINTS) : 8}]
set drc_report [expr {[info exists ::env(DRC_REPORT)] ? $::env(DRC_REPORT) : "[file rootname $::env(ROUTED_DEF)]_drc.rpt"}]
detailed_route -output_drc $drc_report -min_access_points $access_points -verbose 1
utl::info FLW 998 "detailed route done after [expr {[clock seconds] - $start}] s"

write_def $::env(ROUTED_DEF)
utl::info FLW 999 "finished after [expr {[clock seconds] - $start}] s"
