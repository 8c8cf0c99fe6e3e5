# Run by ir_bound.py, one rail a session, with IR_ODB, IR_SIGNOFF, IR_SLICE_MASTER and IR_LOADS.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sign-off's inputs
namespace eval ::so {}
set given [open $::env(IR_SIGNOFF)]
while {[gets $given line] >= 0} {
    if {[regexp {^set ::so::(net|volts|watts|ohms|sources) } $line]} { eval $line }
}
close $given
foreach name {net volts watts ohms sources} {
    if {![info exists ::so::$name]} { error "$::env(IR_SIGNOFF) sets no ::so::$name" }
}
set net [$block findNet $::so::net]
if {$net eq "NULL"} { error "the layout has no net $::so::net" }
dict for {layer ohms} $::so::ohms { [$tech findLayer $layer] setResistance $ohms }
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# slices out
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(IR_SLICE_MASTER)} { lappend slices $inst }
}
if {![llength $slices]} { error "the layout has no instance of $::env(IR_SLICE_MASTER)" }
set gone {}
set slice_boxes {}
foreach inst $slices {
    lappend gone [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
}

# The top's M7 bridges across the seam between stacked slices join the facing pins of the slices
# (flow/acp/pdn.tcl); with the slices out they join nothing, and the solver's connectivity check
# stopped on them (PSM-0069). A wire of the net whose every box is M7 over the slices goes too.
proc over_slices {x1 y1 x2 y2} {
    set low ""
    set high ""
    foreach slice $::slice_boxes {
        lassign $slice sx1 sy1 sx2 sy2
        if {$x1 < $sx1 || $x2 > $sx2} continue
        if {$low eq "" || $sy1 < $low} { set low $sy1 }
        if {$high eq "" || $sy2 > $high} { set high $sy2 }
    }
    expr {$low ne "" && $y1 >= $low && $y2 <= $high}
}
set bridges 0
foreach swire [$net getSWires] {
    set boxes [$swire getWires]
    if {![llength $boxes]} continue
    set over 1
    foreach box $boxes {
        if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"
            || ![over_slices [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            set over 0
            break
        }
    }
    if {$over} {
        odb::dbSWire_destroy $swire
        incr bridges
    }
}
puts "IR_BOUND bridges $bridges"

# spine at its sign-off power
set spine_watts 0.0
set found {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::so::watts $name]} {
        set watts [dict get $::so::watts $name]
        psm::set_inst_power $inst [sta::cmd_scene] $watts
        set spine_watts [expr {$spine_watts + $watts}]
        dict set found $name 1
    }
}
set lost {}
foreach name [dict keys $::so::watts] {
    if {![dict exists $found $name] && $name ni $gone} { lappend lost $name }
}
if {[llength $lost]} { error "sign-off gives power to [llength $lost] instances that the layout lacks: [lrange $lost 0 4]" }
puts "IR_BOUND spine [dict size $found] $spine_watts"

# one load a feed point
# Each load is an instance of its own with one supply pin. psm shares an instance's power equally among its
# pins on the rail whatever the grid, and a pin of many shapes draws through its best-fed shape.
# The loads' masters are read from LEF, since psm crashed in the timer's network on a master made in the database.
set loads {}
set table [open $::env(IR_LOADS)]
while {[gets $table line] >= 0} { lappend loads $line }
close $table
if {![llength $loads]} { error "$::env(IR_LOADS) lists no load" }
set dbu [$block getDbUnitsPerMicron]
set use [dict get {POWER POWER GROUND GROUND} [$net getSigType]]
set lef [open ir_bound.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS"
set masters {}
foreach load $loads {
    lassign $load layer x y width
    set name "ir_bound_${::so::net}_${layer}_$width"
    if {[dict exists $masters $name]} continue
    dict set masters $name 1
    set side [expr {double($width) / $dbu}]
    puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
    puts $lef "  PIN $::so::net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT 0 0 $side $side ;"
    puts $lef "    END\n  END $::so::net\nEND $name"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library ir_bound.lef
set placed {}
foreach load $loads {
    lassign $load layer x y width bound exported
    set master [[ord::get_db] findMaster "ir_bound_${::so::net}_${layer}_$width"]
    set inst [odb::dbInst_create $block $master "ir_bound_feed_[llength $placed]"]
    $inst setOrigin $x $y
    $inst setPlacementStatus FIRM
    [$inst findITerm $::so::net] connect $net
    lappend placed [list $inst $bound $exported]
}

# sources as sign-off sets them
# The net's pins become plain wires and the sources its only pin, since the solver holds every pin at the supply.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_bound_source] }
set pin [odb::dbBPin_create $port]
foreach source $::so::sources { odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1] }
$pin setPlacementStatus FIRM

# the bound, then the exported currents
foreach case {bound exported} column {1 2} {
    set amps 0.0
    foreach load $placed {
        set current [lindex $load $column]
        psm::set_inst_power [lindex $load 0] [sta::cmd_scene] [expr {$current * $::so::volts}]
        set amps [expr {$amps + $current}]
    }
    puts "IR_BOUND case $case [llength $placed] $amps $::so::volts"
    analyze_power_grid -net $::so::net
}
puts "IR_BOUND done"
