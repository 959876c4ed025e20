# the floorplan with partition u_group1 moved 20 um east, which widens its west channel past the limit
read_db $::env(INPUT)
set block [ord::get_db_block]
set inst [$block findInst u_group1]
$inst setPlacementStatus PLACED
set location [$inst getLocation]
$inst setLocation [expr { [lindex $location 0] + 20 * [$block getDbUnitsPerMicron] }] [lindex $location 1]
write_db $::env(OUTPUT)
