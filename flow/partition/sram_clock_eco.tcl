source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl
source flow/partition/settings.tcl
source flow/partition/route_settings.tcl
source flow/partition/corners.tcl
source flow/partition/sram_clock.tcl

# SRAM CLOCK TRIM ON THE ROUTED LAYOUT
# Global routes put the leads up to 0.04 ns off their extracted values, so the last
# stage ahead of each SRAM clock pin is sized once more on extracted wires. The choice is
# made in one session and applied in a second one, because extraction drops the router's
# patches from the database it reads.
read_corner_liberty
read_db $::env(SOURCE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_layout_rc
set_layout_dont_use
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_routing_layer-$::max_routing_layer

set block [ord::get_db_block]
set reports [file dirname $::env(RESULT)]/reports
file mkdir $reports
lassign $::sram_eco_window low high
set middle [expr {($low + $high) / 2.0}]

if {$::env(MODE) eq "choose"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
    set choices {}
    dict for {name entry} [sram_branches] {
        lassign $entry sram flops
        set lead [sram_lead $sram $flops slow]
        if {$lead >= $low && $lead <= $high} {
            puts [format "sram clock eco: %s leads by %.3f ns, kept" $name $lead]
            continue
        }
        set driver [[[[$sram findITerm A_CLK] getNet] getFirstOutput] getInst]
        set master [trim_stage $sram $flops [get_cells [$driver getName]] $middle]
        puts [format "sram clock eco: %s leads by %.3f ns, %s to %s for %.3f ns" $name $lead \
            [$driver getName] $master [sram_lead $sram $flops slow]]
        lappend choices [list [$driver getName] $master]
    }
    set channel [open $::env(CHOICES) w]
    puts $channel [join $choices \n]
    close $channel
    exit
}

# APPLY
set channel [open $::env(CHOICES)]
set choices [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set changed {}
foreach choice $choices {
    lassign $choice name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
        error "sram clock eco: cannot size $name to $master"
    }
    if {[[$inst getMaster] getName] eq $master} {
        continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
    lappend changed $inst
}

if {[llength $changed]} {
    global_route -start_incremental
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    detailed_placement
    check_placement -verbose
    # A resized cell and every cell that legalization moved get their nets routed again.
    foreach inst [$block getInsts] {
        if {[lsearch -exact $changed $inst] < 0 && [dict get $places [$inst getName]] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $reports/sram_clock_eco_drc.rpt \
        -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
    set markers [route_markers]
    lassign [wiring_faults] faults wiring
    set rings [regexp -all -line {^Loop } $wiring]
    puts "sram clock eco: [llength $changed] cells resized, $markers markers, $faults wiring faults of which $rings are rings"
    if {$markers > $rings || $faults > $rings} {
        error "sram clock eco: markers or open wiring left"
    }
    check_antennas -report_file $reports/sram_clock_eco_antennas.rpt
}
write_db $::env(RESULT)

# REPORTS
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
report_corners $reports sram_clock_eco
report_sram_leads [sram_branches]
