set ::so::net "VDD"
set ::so::sources [list [list "M7" [list "3312" "2228" "3856" "2772"]] [list "M7" [list "3312" "12228" "3856" "12772"]]]
