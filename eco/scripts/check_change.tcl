# Rule check around the change's nets, all nets as ordinary wiring

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform/lef/$memory.lef
}
read_lef $::env(ENGINE_LEF)
read_def $::env(CHECK_DEF)
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set block [ord::get_db_block]

# Box around every pin of the listed nets, 2 um wider
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set box {}
set list [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $list]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set shape [[$iterm getInst] getBBox]
    if {$box eq {}} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
                    [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
    }
  }
}
close $list
lassign $box x0 y0 x1 y1
drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -output_file $::env(CHECK_REPORT)
