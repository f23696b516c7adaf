source flow/top/design.tcl

set scan_master [[ord::get_db] findMaster $::scan_flop]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}

# SCAN SWAP
# Each flop is rebuilt under its own name with the same connections, and its scan enable
# joined to scan_en. Scan data inputs stay open until the chains are stitched by location
# after global placement.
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
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}
puts "scan swap: $swapped flops replaced by $::scan_flop"

write_db $env(RESULT)
