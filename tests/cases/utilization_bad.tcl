# Adds buffers worth a tenth of the core area to a copy of UTIL_LAYOUT and writes
# UTIL_BAD_LAYOUT, on which scripts/check_utilization.tcl must fail (make utilization-bad).
read_db $::env(UTIL_LAYOUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core [$block getCoreArea]
set needed [expr {0.1 * double([$core dx]) * [$core dy]}]
set added 0
for {set area 0.0} {$area < $needed} {set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]} {
  set inst [odb::dbInst_create $block $master utilization_bad_$added]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  incr added
}
puts [format "utilization_bad: %d BUFx16f cells added, %.0f um2" $added [expr {$area / [$block getDbUnitsPerMicron] ** 2}]]
write_db $::env(UTIL_BAD_LAYOUT)
