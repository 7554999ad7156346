# Moves one tile pin to the north edge and breaks one scan connection, so that the
# floorplan check must fail on the copy.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set bterm [$block findBTerm "issue_valid"]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x [$box xMin]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
write_db $::env(CHECK_BAD_DB)
