# Engine supply grid

# The M5 straps are the block's supply pins, and the top lands its M6 straps
# on them, so the grid stays below M6.

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

define_pdn_grid -name {engine} -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid {engine} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {engine} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {engine} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.976} -offset {1.5} \
  -extend_to_boundary

add_pdn_connect -grid {engine} -layers {M1 M2}
add_pdn_connect -grid {engine} -layers {M2 M5}
