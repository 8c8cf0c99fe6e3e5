# deliberate test input: the placed slice with the link SRAM moved onto the event SRAM
read_db [expr {[info exists ::env(SLICE_PLACED)] ? $::env(SLICE_PLACED) : {build/acp_slice/4_place.odb}}]
set block [ord::get_db_block]
set event [$block findInst u_event_ram.u_ram]
set link [$block findInst u_link_ram.u_ram]
$link setPlacementStatus PLACED
$link setLocation [[$event getBBox] xMin] [[$event getBBox] yMin]
$link setPlacementStatus FIRM
file mkdir build/acp_slice/bad
write_db build/acp_slice/bad/macro_overlap.odb
