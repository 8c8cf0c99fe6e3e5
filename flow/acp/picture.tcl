# run with QT_QPA_PLATFORM=offscreen; PICTURE_DB in, PICTURE_PNG out
read_db $::env(PICTURE_DB)
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 LVTN LVTP RVTN RVTP SLVTN SLVTP} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $::env(PICTURE_PNG)
