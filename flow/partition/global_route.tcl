source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl
source flow/partition/settings.tcl
source flow/partition/route_settings.tcl
source flow/partition/corners.tcl
source flow/partition/sram_clock.tcl

read_corner_liberty
read_db $::env(SOURCE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_layout_rc
set_layout_dont_use
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_routing_layer-$::max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file dirname $::env(RESULT)]/reports
file mkdir $reports

# PORT DIODES
# The partition's abstract carries no antenna values, so the top cannot see the gates
# behind its inputs. Each input gets a diode next to its pin here, before routing.
set diode_master [[ord::get_db] findMaster $::antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$bterm getBBox]
    set diode [odb::dbInst_create $block $diode_master port_diode_[regsub -all {[][]} [$bterm getName] _]]
    [$diode findITerm A] connect [$bterm getNet]
    $diode setLocation [$box xMin] [expr {[$box yMin] - round(5 * $dbu)}]
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "port diodes: $diodes"
global_connect
detailed_placement

# GLOBAL ROUTE
# The stage stops on overflow: a congested design is not worth a detailed route.
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_corners $reports global_route_before
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_shift_mode
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# SRAM CLOCK TRIM
# After the repairs, which move the capture flops' clocks a little. A later SRAM clock
# takes from the SRAM's input hold, which is repaired once more behind the trim.
estimate_parasitics -global_routing
set branches [sram_branches]
report_sram_leads $branches
trim_sram_clocks $branches $::sram_trim_low $::sram_trim_high groute
global_route -start_incremental
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_trimmed.rpt

# INPUT BUFFERS
# The shift repair can leave a critical load, such as the reset bypass, on an input's own
# net beside the buffer that it adds. Sign-off wants a buffer between every port and its
# logic, so an input whose net reaches logic gets one ahead of all its loads but the diode.
# Port registers may sit on the port's net: a buffer in front of each of them would fill
# the port register band over its density limit.
global_route -start_incremental
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set loads {}
    set bare 0
    foreach pin [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq $::antenna_diode} {
            continue
        }
        lappend loads $pin
        if {![regexp $::port_safe_loads $master]} {
            incr bare
        }
    }
    if {$bare} {
        set name [regsub -all {[][]} [$bterm getName] _]
        insert_buffer -buffer_cell $::port_buffer -load_pins $loads -buffer_name input_buffer_$name \
            -net_name input_$name
        puts "input buffer: [$bterm getName], [llength $loads] loads"
    }
}
detailed_placement
global_route -end_incremental

# ANTENNAS
global_route -start_incremental
repair_antennas $::antenna_diode -ratio_margin $::antenna_ratio_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_antennas.rpt
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_corners $reports global_route
report_sram_leads $branches

# CHECKS
check_constrained $reports/global_route_unconstrained.rpt
check_supply_pins

write_db $::env(RESULT)
