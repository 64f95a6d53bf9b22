# Engine views for one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set stem $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stem.odb

# The SDC is read without set_driving_cell, because write_timing_model would
# add the clock port's driver to every arc.
set channel [open $::env(RESULTS_DIR)/$stem.sdc]
set text [regsub -all {\\\n} [read $channel] " "]
close $channel
set undriven [file join $::env(OBJECTS_DIR) ${stem}_undriven.sdc]
set channel [open $undriven w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel
read_sdc $undriven
source $::env(LAYER_PARASITICS_FILE)

if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stem 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
