# Scan flops in place of the plain ones, with scan_en on their test enable.
# The chains are stitched after the first global placement.

source flow/settings.tcl
set previous 2_pdn
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# A twin has the same pins and drive plus SCD and SCE, so each flop is made
# anew under its own name and takes over the nets of the old one.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master_name -> family drive]} continue
    if {![dict exists $scan_twins $family]} continue
    set name [$inst getName]
    if {[excluded $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $family]_$drive]
    if {$twin eq "NULL"} {
        error "no scan twin of $master_name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    # the twin keeps the flop's placement region
    if {[set group [$inst getGroup]] ne "NULL"} {
        $group addInst $scan
    }
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] left plain: [lsort $kept]"

global_connect
write_db $results/3_scan.odb
write_def $results/3_scan.def
