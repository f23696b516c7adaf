source flow/top/design.tcl

# GLOBAL PLACEMENT
# First each spine unit is placed in its region by wire length alone. The units then leave
# their regions, which would keep every buffer of the timing repair outside them, and the
# placement goes on from there with timing.
global_placement -density $::place_density
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
global_placement -timing_driven -incremental -density $::place_density

source flow/top/scan_stitch.tcl

# PIN BUFFERS KEPT
# Once the chains are stitched, the pin buffers and their stubs are left alone by every
# repair: none is resized or removed, and nothing is inserted between a pin and its buffer.
keep_port_buffers
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::pin_buffer} {
            $inst setDoNotTouch 1
            $net setDoNotTouch 1
        }
    }
}

# REPAIR
# The scan ports, scan_en and the resets get their buffer trees behind their pin buffers
# here, which are then placed among the cells without moving these far.
estimate_parasitics -placement
repair_design
global_placement -incremental -density $::place_density
global_connect

# REPORTS AT THE SLOW CORNER
set reports [file dirname $env(RESULT)]/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    > $reports/global_place_setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1 \
    -fields {fanout cap slew} > $reports/global_place_worst.rpt
report_wns > $reports/global_place_wns.rpt
report_tns > $reports/global_place_tns.rpt
report_design_area
report_wns
report_tns

# The DEF and netlist come ahead of the checks, so a failed stage can still be looked at.
write_def [file rootname $env(RESULT)].def
write_verilog [file rootname $env(RESULT)].v

# CHECKS
check_constrained $reports/global_place_unconstrained.rpt
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $env(RESULT)
