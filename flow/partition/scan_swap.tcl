source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl
source flow/partition/settings.tcl

read_kit_liberty
read_db $::env(SOURCE)
read_constraints $::env(SDC)

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::scan_flop]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}

# SCAN SWAP
# The plain flop and its scan twin differ in pin count, so each flop is rebuilt under its
# own name with the same connections, and its scan enable joined to scan_en. The scan
# data inputs stay open until the chains are stitched by location after placement.
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::plain_flop} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops replaced by $::scan_flop"

write_db $::env(RESULT)
