# Flops reached from the SRAM's read data through at most two gates.
proc capture_flops {sram} {
    set flops {}
    set nets {}
    foreach iterm [$sram getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                if {[[$inst getMaster] isSequential]} {
                    dict set flops [$inst getName] $inst
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    dict values $flops
}

proc mean_flop_arrival {flops corner} {
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [clock_arrival [get_pins [$flop getName]/CLK] $corner]}]
    }
    expr {$sum / [llength $flops]}
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A repeater chain from the clock pin to the SRAM clock pin, first down from the pin's
# edge and then along the rows, with one buffer next to the SRAM pin.
proc build_sram_branch {sram} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::sram_branch_buffer]
    lassign [center [[$block findBTerm core_clk] getBBox]] start_x start_y
    set start_y [expr {$start_y - round(5 * $dbu)}]
    set clock_pin [$sram findITerm A_CLK]
    lassign [center [$clock_pin getBBox]] end_x end_y
    set sram_box [$sram getBBox]
    set clear [expr {round(($::macro_halo + 2) * $dbu)}]
    set end_y [expr {$end_y > ([$sram_box yMin] + [$sram_box yMax]) / 2 ? $end_y + $clear : $end_y - $clear}]

    set vertical [expr {abs($end_y - $start_y)}]
    set length [expr {$vertical + abs($end_x - $start_x)}]
    set stages [expr {max(1, int(ceil(double($length) / ($::sram_branch_step * $dbu))))}]
    set name [lindex [split [$sram getName] .] 1]
    set net [$block findNet core_clk]
    set buffers {}
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= $vertical} {
            set x $start_x
            set y [expr {$start_y + ($end_y > $start_y ? $along : -$along)}]
        } else {
            set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $vertical)}]
            set y $end_y
        }
        set buffer [odb::dbInst_create $block $master ${name}_clock_repeater$stage]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_clock$stage]
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    $clock_pin connect $net
    return $buffers
}

# Small delay buffers at the SRAM clock pin until its lead over the capture flops is
# within its window at the slow corner; returns the buffers added.
proc tune_sram_clock {sram flops} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set name [lindex [split [$sram getName] .] 1]
    set clock_pin [get_pins [$sram getName]/A_CLK]
    set driver [[[$sram findITerm A_CLK] getNet] getFirstOutput]
    set location [lmap value [[$driver getInst] getLocation] {expr {double($value) / $dbu}}]
    set added {}
    while {[set lead [expr {[mean_flop_arrival $flops slow] - [clock_arrival $clock_pin slow]}]]
           > $::sram_clock_lead + $::sram_clock_window && [llength $added] < 12} {
        set delay [insert_buffer -buffer_cell $::sram_delay_buffer -load_pins $clock_pin \
            -location $location -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed]
        set_dont_touch $delay
        lappend added $delay
        estimate_parasitics -placement
    }
    puts [format "sram clock: %s, %d delay buffers added, lead %.3f ns" $name [llength $added] $lead]
    return $added
}


proc sram_lead {sram flops corner} {
    expr {[mean_flop_arrival $flops $corner] - [clock_arrival [get_pins [$sram getName]/A_CLK] $corner]}
}

# The lib cell among the trim candidates that brings an SRAM's lead nearest to aim, set
# on the stage ahead of its clock pin.
proc trim_stage {sram flops cell aim} {
    unset_dont_touch $cell
    set best ""
    set best_error 0.0
    foreach master $::sram_trim_buffers {
        replace_cell $cell $master
        set error [expr {abs([sram_lead $sram $flops slow] - $aim)}]
        if {$best eq "" || $error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    replace_cell $cell $best
    set_dont_touch $cell
    return $best
}

# The tree's placement estimates put the SRAM branches late, so on global routes each
# lead comes out about 0.1 ns larger than planned. A trim stage goes in at each SRAM pin
# whose lead is over the window, sized for the window's middle, and each round routes
# the changed nets again.
proc trim_sram_clocks {branches low high stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set middle [expr {($low + $high) / 2.0}]
    for {set round 0} {$round < 4} {incr round} {
        set changed 0
        global_route -start_incremental
        dict for {name entry} $branches {
            lassign $entry sram flops
            if {[sram_lead $sram $flops slow] <= $high} {
                continue
            }
            incr changed
            set driver [[[$sram findITerm A_CLK] getNet] getFirstOutput]
            set master [trim_stage $sram $flops [get_cells [[$driver getInst] getName]] $middle]
            set lead [sram_lead $sram $flops slow]
            puts [format "sram clock trim: %s, round %d, last stage made %s, lead %.3f ns" $name $round $master $lead]
            if {$lead <= $high} {
                continue
            }

            # A trim stage that leaves the lead farther from the middle than without it is
            # taken out again, by name alone, since remove_buffers without one strips them all.
            set clock_pin [get_pins [$sram getName]/A_CLK]
            set location [lmap value [[$driver getInst] getLocation] {expr {double($value) / $dbu}}]
            set delay [insert_buffer -buffer_cell $::sram_delay_buffer -load_pins $clock_pin -location $location \
                -buffer_name ${name}_clock_${stage}_trim$round -net_name ${name}_clock_${stage}_trimmed$round]
            set master [trim_stage $sram $flops $delay $middle]
            if {abs([sram_lead $sram $flops slow] - $middle) > abs($lead - $middle)} {
                set cells [get_cells [get_full_name $delay]]
                if {[llength $cells] != 1} {
                    error "sram clock trim: no single cell [get_full_name $delay]"
                }
                unset_dont_touch $cells
                remove_buffers $cells
                puts [format "sram clock trim: %s, round %d, %s taken out again, lead %.3f ns" $name $round $master \
                    [sram_lead $sram $flops slow]]
                continue
            }
            puts [format "sram clock trim: %s, round %d, %s added, lead %.3f ns" $name $round $master \
                [sram_lead $sram $flops slow]]
        }
        if {$changed} {
            detailed_placement
        }
        global_route -end_incremental
        estimate_parasitics -global_routing
        if {!$changed} {
            break
        }
    }

    # The resized stage moves when it is legalized, and its nets are routed again, which
    # shifts the lead by up to 0.07 ns. So each SRAM whose lead is still outside the window
    # tries every size of its last stage on real routes, and keeps the best.
    set open {}
    dict for {name entry} $branches {
        lassign $entry sram flops
        set lead [sram_lead $sram $flops slow]
        if {$lead < $low || $lead > $high} {
            set driver [[[[$sram findITerm A_CLK] getNet] getFirstOutput] getInst]
            dict set open $name [list $sram $flops [get_cells [$driver getName]] [[$driver getMaster] getName] \
                [expr {abs($lead - $middle)}]]
        }
    }
    foreach master [concat $::sram_trim_buffers [list {}]] {
        if {![dict size $open]} {
            break
        }
        global_route -start_incremental
        dict for {name entry} $open {
            lassign $entry sram flops cell best
            set size [expr {$master eq "" ? $best : $master}]
            unset_dont_touch $cell
            replace_cell $cell $size
            set_dont_touch $cell
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        if {$master eq ""} {
            break
        }
        dict for {name entry} $open {
            lassign $entry sram flops cell best best_error
            set error [expr {abs([sram_lead $sram $flops slow] - $middle)}]
            if {$error < $best_error} {
                dict set open $name [list $sram $flops $cell $master $error]
            }
        }
    }
    dict for {name entry} $open {
        lassign $entry sram flops cell best
        puts [format "sram clock trim: %s, last stage %s on its routes, lead %.3f ns" $name $best \
            [sram_lead $sram $flops slow]]
    }
}

proc report_sram_leads {branches} {
    dict for {name entry} $branches {
        lassign $entry sram flops
        foreach corner {slow fast} {
            puts [format "sram clock lead: %s at the %s corner, %.3f ns" $name $corner [sram_lead $sram $flops $corner]]
        }
    }
}

# The SRAMs and their capture flops, by the SRAM's short name.
proc sram_branches {} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set branches [lindex [split [$inst getName] .] 1] [list $inst [capture_flops $inst]]
        }
    }
    return $branches
}
