# Top supply grid

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid, pins on the M7 straps and nothing above them
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.096} -pitch {10.8} -offset {2.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# The stock M6 to M7 via array breaks the cut spacing rule (V6.S)
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memories, M5 straps over their M4 pins
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match fake* $name] && $name ni $memories} {
    lappend memories $name
  }
}
define_pdn_grid -name {memories} -voltage_domains {CORE} -macro -cells $memories -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {memories} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {0.6}
add_pdn_connect -grid {memories} -layers {M4 M5}
add_pdn_connect -grid {memories} -layers {M5 M6}

# Engines, M6 straps onto their M5 pins
define_pdn_grid -name {engines} -voltage_domains {CORE} -macro -cells {corr_engine} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid {engines} -layers {M5 M6}
