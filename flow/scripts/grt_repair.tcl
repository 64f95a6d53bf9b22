# Repair at global route

# The hold repair can go on adding one buffer a pass for hundreds of passes
# without moving its last endpoint (2 ps on one scan input at the top), and
# neither -max_passes nor -max_iterations stops it. Setup is repaired first,
# and the hold repair may add buffers up to 1% of the instances.
if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_stock
  proc ::repair_timing_helper { args } {
    ::repair_timing_stock -setup {*}$args
    ::repair_timing_stock -hold -max_buffer_percent 1 {*}$args
  }
}
