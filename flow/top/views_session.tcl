source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl

# ROUTED TOP AT ONE CORNER
# One corner a session, so that every view keeps its own clock-to-output. The partitions
# are timed by their own views of that corner, and the wires by the sign-off's extraction
# of that corner, with the clocks propagated through the built tree.
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(SOURCE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
# The constraints ask for clock arrivals, after which the timer keeps each net's reduced
# model, so the parasitics are read again.
read_spef $::env(SPEF)

# Every driver of a loaded net must be annotated, or the views would mix extracted and
# estimated wires. Spare cells drive nets that have no load and no wire.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {[regexp -all {Found \d+ (?:partially )?unannotated drivers} $annotation] != 2} {
    error "views: no annotation counts in the report"
}
set block [ord::get_db_block]
set bare {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> instance terminal]} {
        continue
    }
    set inst [$block findInst $instance]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $terminal]}]
    if {$iterm eq "NULL"} {
        error "views: the annotation report names $instance/$terminal, which the design lacks"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend bare $instance/$terminal
    }
}
if {[llength $bare]} {
    error "views: $::env(SPEF) leaves [llength $bare] loaded drivers without parasitics, first [lrange $bare 0 4]"
}
