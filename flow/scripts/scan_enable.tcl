# Scan enable onto the scan flops

# This runs before the floorplan repairs tie fanout, which would otherwise
# give each tied SE and SI pin a separate tie cell. SI stays open until the
# chains are stitched.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $scan_enable
  [$inst findITerm SI] disconnect
  incr count
}

utl::info FLW 902 "$count scan flops on scan_en"
