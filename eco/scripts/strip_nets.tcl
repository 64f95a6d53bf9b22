# The listed nets lose their wiring

read_db $::env(ODB)
set block [ord::get_db_block]
set list [open $::env(NETS)]
foreach name [split [string trim [read $list]] \n] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $list
write_db $::env(OUT).odb
write_def $::env(OUT).def
