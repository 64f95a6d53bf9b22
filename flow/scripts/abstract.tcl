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

# The top's floorplan depends on the LEF, so an unchanged LEF keeps its date.
if {$corner eq "slow"} {
  set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef.new
  set same 0
  if {[file exists $lef]} {
    set channel [open $lef]
    set old [read $channel]
    close $channel
    set channel [open $lef.new]
    set same [expr {$old eq [read $channel]}]
    close $channel
  }
  if {$same} {
    file delete $lef.new
  } else {
    file rename -force $lef.new $lef
  }
}
