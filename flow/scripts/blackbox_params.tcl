# Parameters of black-box instances

# yosys-slang copies a generate variable of the block onto each black-box
# instance as a parameter, and OpenROAD's Verilog reader rejects it. The
# hardened blocks take no parameters, so all of them are removed.

foreach module $::env(SYNTH_BLACKBOXES) {
  set text [tee -q -s result.string dump t:$module]
  set names [lsort -unique [lmap {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] { set name }]]
  foreach name $names {
    setparam -unset $name t:$module
  }
}
