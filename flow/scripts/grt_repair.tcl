# Repair at global route

# The hold repair can go on adding one buffer a pass for hundreds of passes
# without moving its last endpoint (2 ps on one scan input at the top), and
# neither -max_passes nor -max_iterations stops it. Setup is repaired first,
# and the hold repair may add buffers up to 2% of the instances. Each pin it
# leaves failing then gets a single delay buffer.
if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_stock
  proc ::repair_timing_helper { args } {
    ::repair_timing_stock -setup {*}$args
    if {[catch {::repair_timing_stock -hold -max_buffer_percent 2 {*}$args} message]} {
      utl::warn FLW 950 "hold repair stopped: $message"
    }

    set index 0
    foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set net [get_nets -of_objects $pin]
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -net [get_full_name $net] -load_pins [list $pin] -buffer_cell $::env(HOLD_BUF_CELL) \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_last_$index -net_name hold_last_$index
      utl::info FLW 951 "delay buffer before $name ([format %.1f [get_property $path slack]] ps)"
      incr index
    }
  }
}
