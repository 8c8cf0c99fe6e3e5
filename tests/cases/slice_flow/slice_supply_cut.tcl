# deliberate test input: the placed slice with the VSS supply pins removed and one flop's VDD pin left off the net
read_db [expr {[info exists ::env(SLICE_PLACED)] ? $::env(SLICE_PLACED) : {build/acp_slice/4_place.odb}}]
set block [ord::get_db_block]
set vss [$block findNet VSS]
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
      odb::dbSBox_destroy $box
    }
  }
}
foreach bterm [$vss getBTerms] {
  odb::dbBTerm_destroy $bterm
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
file mkdir build/acp_slice/bad
write_db build/acp_slice/bad/supply_cut.odb
