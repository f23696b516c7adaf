# SCAN STITCH BY LOCATION
# Chains of core_clk flops in stripes of equal count, west to east, and one chain of
# reg_clk flops. Each chain runs out along the south half of its stripe, away from the
# centre channel where the scan pins sit, and back along the north half.
set ::band [expr {round($::scan_band * $dbu)}]
set ::centre_x [expr {[[$block getDieArea] xMax] / 2}]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops {inst x y} in columns one band wide, ordered from the centre outwards or back,
# each column taken in the other direction from the one before.
proc snake {flops outwards} {
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set column [expr {abs($x - $::centre_x) / $::band}]
        if {!$outwards} {
            set column [expr {-$column}]
        }
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    set keyed [lsort -integer -index 2 $keyed]
    lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}
}

# The port whose clock reaches a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The net behind the buffer at an input pin, which is the pin's only load.
proc pin_buffer_net {bterm} {
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $::pin_buffer} {
        error "scan stitch: [$bterm getName] has no pin buffer of its own"
    }
    [[[lindex $loads 0] getInst] findITerm X] getNet
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::scan_flop} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $::scan_chains $source]} {
        error "scan stitch: [$inst getName] is clocked from '$source', which has no chains"
    }
    lassign [center $inst] x y
    dict lappend domains $source [list $inst $x $y]
}

proc stitch {chain ordered} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # A chain must not end on a synchronizer's first stage, whose output the tester
    # would read unsettled.
    set end [lindex $ordered end]
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$end getName]]} {
            set ordered [lreplace $ordered end-1 end $end [lindex $ordered end-1]]
            break
        }
    }

    # scan input from the buffer at the pin
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set previous [pin_buffer_net $in_port]
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "scan_chain${chain}_[$inst getName]"]
    }

    # scan output: the buffer at the pin takes the last flop in place of the RTL's tie
    set driver ""
    foreach iterm [[$out_port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $::pin_buffer} {
        error "scan stitch: scan_out\[$chain\] is not driven by a pin buffer"
    }
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    puts "scan stitch: chain $chain holds [llength $ordered] flops, [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
}

dict for {source chains} $::scan_chains {
    set flops [lsort -integer -index 1 [dict get $domains $source]]
    set count [llength $flops]
    set chain_count [llength $chains]
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [lindex $chains $index]
        set stripe [lrange $flops [expr {$index * $count / $chain_count}] \
            [expr {($index + 1) * $count / $chain_count - 1}]]
        set stripe [lsort -integer -index 2 $stripe]
        set middle [expr {[llength $stripe] / 2}]
        stitch $chain [concat [snake [lrange $stripe 0 [expr {$middle - 1}]] 1] \
            [snake [lrange $stripe $middle end] 0]]
    }
}

# Ties that fed only the scan outputs are left without loads.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            break
        }
    }
}
