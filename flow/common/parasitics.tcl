# CORNER PARASITICS
# The platform's wire settings give each via in kilo-ohms, and the database keeps that
# number as ohms, so the flow's own extraction would see cuts of a few milliohms. The
# kit's cut resistance from the technology LEF goes into the database first, as sign-off
# reads it.
proc set_kit_cut_resistance {} {
    set channel [open $::env(TECH_LEF)]
    set lef [read $channel]
    close $channel
    set cuts [dict create]
    foreach {block layer body} [regexp -all -inline -line {^LAYER (\S+)\n((?:(?!^END ).*\n)*)^END \1} $lef] {
        if {[regexp {TYPE\s+CUT\s*;} $body] && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            dict set cuts $layer $ohms
        }
    }
    if {![dict exists $cuts Via1] || ![dict exists $cuts TopVia2]} {
        error "parasitics: no cut resistance for Via1 and TopVia2 in $::env(TECH_LEF)"
    }
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cuts {
        [$tech findLayer $layer] setResistance $ohms
    }
    return [dict size $cuts]
}

# The extraction rules hold one nominal model. Sign-off times the slow corner with the
# capacitance times 1.12 and the fast corner times 0.88, so each corner's file carries
# that scale in its unit line. Writes BASE_CORNER.spef for each corner given.
set ::corner_scale {slow 1.12 typ 1 fast 0.88}
proc write_corner_spef {base corners} {
    set_kit_cut_resistance
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
    write_spef $base.spef
    set channel [open $base.spef]
    set parasitics [read $channel]
    close $channel
    if {[regexp -all -line {^\*C_UNIT 1 PF$} $parasitics] != 1} {
        error "parasitics: $base.spef has no single line '*C_UNIT 1 PF'"
    }
    foreach corner $corners {
        set channel [open ${base}_$corner.spef w]
        puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $parasitics \
            "*C_UNIT [dict get $::corner_scale $corner] PF"]
        close $channel
    }
}
