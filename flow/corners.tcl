# Liberty of one corner: slow, typ or fast. The SRAM views stop at -55 C, which stands in for -40 C.
proc read_corner_libs {corner {scene ""}} {
    global kit
    set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set io_suffix [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
    set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib $kit/sg13g2_io/lib/sg13g2_io_$io_suffix.lib]
    foreach macro $::env(SRAM_MACROS) {
        lappend files $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
    }
    foreach file $files {
        if {$scene eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $scene $file
        }
    }
}

# Both corners in one session for repair. Reports and views read one corner at a time.
proc load_corners {name {tree_built 1}} {
    global stage_dir
    define_corners slow fast
    read_corner_libs slow slow
    read_corner_libs fast fast
    read_db $stage_dir/$name.odb
    set ::clock_tree_built $tree_built
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_one_corner {name corner sdc} {
    global stage_dir
    read_corner_libs $corner
    read_db $stage_dir/$name.odb
    set ::clock_tree_built 1
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# WIRE CAPACITANCE AT EACH CORNER
# The kit's extraction rules are nominal. Sign-off takes the slow corner as max RC and the fast one as min RC,
# at 1.12 and 0.88 times the nominal capacitance, with the resistance unchanged: its parasitics files are the
# nominal extraction with that factor as their capacitance unit. pnr8b's ECO judged its capacitance split at
# nominal, where six nets read 269 to 293 fF, and sign-off found them at 301 to 326 fF against 300 (runs/pnr8.rst).
# Every session that times a corner on extracted wires now reads them at that corner's factor.
proc corner_cap_scale {corner} {
    return [dict get {slow 1.12 typ 1 fast 0.88} $corner]
}

# A copy of a nominal parasitics file with the corner's capacitance unit.
proc scale_spef {spef out corner} {
    set channel [open $spef r]
    set text [read $channel]
    close $channel
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [corner_cap_scale $corner] PF" text] != 1} {
        error "scale_spef: $spef has no nominal capacitance unit line (*C_UNIT 1 PF)"
    }
    set channel [open $out w]
    puts -nonewline $channel $text
    close $channel
}

# Reads a nominal parasitics file at a corner's capacitance, by a scaled copy that is deleted once read.
proc read_corner_spef {spef corner args} {
    if {[corner_cap_scale $corner] == 1} {
        read_spef {*}$args $spef
        return
    }
    set channel [file tempfile copy [file rootname [file tail $spef]]_$corner.spef]
    close $channel
    scale_spef $spef $copy $corner
    read_spef {*}$args $copy
    file delete $copy
}

# Extracted parasitics for a one-corner session, written at nominal before any further edit and read at the
# corner's capacitance.
proc extract_corners {spef corner} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $spef
    read_corner_spef $spef $corner
}

proc report_corners {report} {
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            puts $report [format "%s %s wns %.3f tns %.3f" $corner $side \
                [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
        }
    }
}
