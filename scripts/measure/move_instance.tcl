read_db $::env(IN_DB)
set block [ord::get_db_block]
set inst [$block findInst $::env(INSTANCE)]
if { $inst == "NULL" } {
  puts "no instance $::env(INSTANCE) in $::env(IN_DB)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr { $x + round($::env(DX_UM) * $dbu) }] $y
$inst setPlacementStatus FIRM
file mkdir [file dirname $::env(OUT_DB)]
write_db $::env(OUT_DB)
