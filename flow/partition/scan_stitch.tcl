# SCAN STITCH BY LOCATION
# The scan flops are cut into vertical stripes of equal count, one chain each, west to
# east. Each chain snakes south through the west half of its stripe in bands and back
# north through the east half, so that it starts and ends near its pins in the throat.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::core_top [[$block getCoreArea] yMax]
set ::band [expr {round($::scan_band * $dbu)}]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops {inst x y} in bands of rows, from the throat down or from the south edge up,
# each band taken west to east and the next east to west.
proc snake {flops downwards} {
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set band [expr {($::core_top - $y) / $::band}]
        if {!$downwards} {
            set band [expr {-$band}]
        }
        lappend keyed [list $inst $band [expr {$band % 2 ? -$x : $x}]]
    }
    set keyed [lsort -integer -index 2 $keyed]
    lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc add_port_buffer {name input output location} {
    set master [[ord::get_db] findMaster $::port_buffer]
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::scan_flop} {
        lassign [center $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $::scan_chains} {
    error "scan stitch: $count scan flops for $::scan_chains chains"
}

for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$chain * $count / $::scan_chains}]
    set last [expr {($chain + 1) * $count / $::scan_chains - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set ordered [concat [snake [lrange $stripe 0 [expr {$middle - 1}]] 1] \
        [snake [lrange $stripe $middle end] 0]]

    # A chain must not end on a synchronizer's first stage, whose output the tester
    # would read unsettled.
    set end [lindex $ordered end]
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$end getName]]} {
            set ordered [lreplace $ordered end-1 end $end [lindex $ordered end-1]]
            break
        }
    }

    # scan input through a buffer at the pin
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_net [$in_port getNet]
    set chain_in [odb::dbNet_create $block "scan_chain${chain}_in"]
    set pin_box [$in_port getBBox]
    add_port_buffer "scan_in${chain}_buffer" $in_net $chain_in \
        [list [$pin_box xMin] [expr {[$pin_box yMin] - 5 * $dbu}]]
    set previous $chain_in
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "scan_chain${chain}_[$inst getName]"]
    }

    # scan output: the tie from the RTL gives way to the last flop
    set out_net [$out_port getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $previous
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set pin_box [$out_port getBBox]
        add_port_buffer "scan_out${chain}_buffer" $previous $out_net \
            [list [$pin_box xMin] [expr {[$pin_box yMin] - 5 * $dbu}]]
    }
    puts "scan stitch: chain $chain holds [llength $ordered] flops, [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
}

# Ties that fed only the scan outputs are left without loads.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
    }
}
