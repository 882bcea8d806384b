# ------------------------------------------------------------------
# east_pin_moved.tcl    deliberate test bug: east pin off its twin
# ------------------------------------------------------------------

# A deliberate test bug for the fault runs of sign-off. The east pin
# tag_out_time[5] of the placed database is moved half a pin pitch
# north, still on the track grid, so only its west twin's offset
# differs. The floorplan check must report the pair.

set database build/tsync/4_place.odb
read_db $database

set block [ord::get_db_block]
set bterm [$block findBTerm {tag_out_time[5]}]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {3 * round(0.42 * [$block getDbUnitsPerMicron])}]
set shape [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]

odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$shape
$bpin setPlacementStatus PLACED

write_db $database
puts "tag_out_time\[5\] moved [expr {$shift / double([$block getDbUnitsPerMicron])}] um north in $database"
