# FLOW CHECKS
# A stage stops on the first fault, so that no later stage starts from a broken database.

proc check_supply_pins {} {
    set open_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins]} {
        error "[llength $open_pins] supply pins are on no net, first [lrange $open_pins 0 4]"
    }
}

proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set found [string trim [read $channel]]
    close $channel
    if {$found ne ""} {
        error "unconstrained endpoints, see $report"
    }
}

# A constraint whose object is missing is only a warning to the timer, and leaves its
# paths untimed or unbounded, so reading one stops the stage.
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set missing [regexp -all -inline -line {^.*(?:not found|matches nothing|no match).*$} $log]
    if {[llength $missing]} {
        error "$file names objects that do not exist: [lindex $missing 0]"
    }
}

# Every macro fixed, inside the core, on the manufacturing grid and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set inst } else { continue }
    }]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
    }
}
