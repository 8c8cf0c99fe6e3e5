# Extracts a routed database into a SPEF, in an openroad process of its own.
# usage: EXTRACT_ODB=<odb> EXTRACT_SPEF=<spef> RCX_RULES=<rules> openroad -exit extract.tcl
# extract_parasitics rewrites every routed net's wire in the database that it runs on, merging
# the router's separate segments into paths. Where a segment ended at a via with no end
# extension, the merged path carried that zero extension onto its neighbour too: slice run 3's
# database, written after an extraction, lost M2 enclosure of V1 at 8,280 places and met 5,897
# corner-spacing markers, while the same wires before the extraction met 17. So no stage
# extracts in the process that writes its database.
foreach name {EXTRACT_ODB EXTRACT_SPEF RCX_RULES} {
  if {![info exists ::env($name)]} { error "extract: $name is not set" }
}
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
