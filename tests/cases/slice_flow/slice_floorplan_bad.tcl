# deliberate test input: the placed slice with context bank 1 mirrored and evt_valid moved to the north edge
read_db [expr {[info exists ::env(SLICE_PLACED)] ? $::env(SLICE_PLACED) : {build/acp_slice/4_place.odb}}]
set block [ord::get_db_block]
set bank1 [$block findInst u_context_pipeline.u_bank1.u_ram]
$bank1 setPlacementStatus PLACED
$bank1 setOrient MY
$bank1 setPlacementStatus FIRM
foreach bpin [[$block findBTerm evt_valid] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm evt_valid]]
odb::dbBox_create $bpin $layer 75000 99760 75024 100000
$bpin setPlacementStatus PLACED
file mkdir build/acp_slice/bad
write_db build/acp_slice/bad/floorplan_bad.odb
