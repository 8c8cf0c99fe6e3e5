# Liberty files of one corner: the three Vt flavours as the platform lists them, and the SRAMs,
# whose single typical view serves every corner.
proc corner_libraries {corner} {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {L R SL} {
        lappend files $dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
            $dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    foreach sram {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
        lappend files $dir/$sram.lib
    }
    return $files
}

# The kit's clock gates (ICGx*) carry their clock arc only "when (ENA) + (!ENA * SE)", so sta
# passes no rising edge through a gate whose ENA or SE is held at 1 by case analysis, and the
# registers behind it go untimed: in the shift mode (test_mode at 1) the top's flat timing missed
# the producer-index rows' scan inputs, where a hold miss of -0.19 ps stood (top route 13). This
# gives the files with the sequential libraries replaced by copies in FOLDER without that
# condition; it fails where a sequential library holds none.
proc without_gate_condition {files folder} {
    file mkdir $folder
    set result {}
    foreach file $files {
        if {![string match *_SEQ_* [file tail $file]]} {
            lappend result $file
            continue
        }
        set channel [open $file rb]
        set text [read $channel]
        close $channel
        if {[string match *.gz $file]} { set text [zlib gunzip $text] }
        set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
        if {$count == 0} { error "no clock gate condition found in $file" }
        set copy $folder/[file tail [file rootname [expr {[string match *.gz $file] ? $file : "$file.x"}]]]
        set channel [open $copy wb]
        puts -nonewline $channel $text
        close $channel
        lappend result $copy
    }
    return $result
}
