# Read-back of the netlist and the parasitics of one corner: the netlist
# links against the kit's cells and the SRAM, and every net that has a load
# is annotated, but for at most CHECK_UNANNOTATED

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design ppmr_rx

# every instance is a cell of the kit or the SRAM
set known {}
foreach lib_cell [get_lib_cells */*] {
    dict set known [get_name $lib_cell] 1
}
set cells [get_cells *]
set unlinked 0
foreach cell $cells {
    if {![dict exists $known [get_property $cell ref_name]]} {
        incr unlinked
    }
}
set srams [llength [get_cells -quiet -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]]
puts "netlist: [llength $cells] instances, $srams SRAMs, $unlinked without a timing view"
if {$unlinked} {
    fail "$unlinked instances have no timing view"
}
if {$srams != 7} {
    fail "$srams SRAM instances, not 7"
}

# Drivers without parasitics: an output left open has no net, so only those
# whose net has a load count.
read_spef $::env(CHECK_SPEF)
set listing [file rootname $::env(CHECK_LOG)].unannotated.txt
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set lines [split [read $handle] "\n"]
close $handle
if {![regexp {Found (\d+) unannotated drivers} [join $lines "\n"] -> total]} {
    fail "no count in report_parasitic_annotation"
    set total 0
}
set loaded {}
foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports]} {
        lappend loaded "$name ([get_full_name $net])"
    }
}
puts "parasitics: $total unannotated drivers, [llength $loaded] of them on a net with a load"
foreach item [lrange $loaded 0 9] {
    puts "  $item"
}
if {[llength $loaded] > $::env(CHECK_UNANNOTATED)} {
    fail "[llength $loaded] loaded nets without parasitics, over $::env(CHECK_UNANNOTATED)"
}

set name [file tail $::env(CHECK_SPEF)]
if {[llength $failures]} {
    puts "check_views $name: FAIL, [llength $failures] faults"
    exit 1
}
puts "check_views $name: PASS, [llength $cells] instances linked, [llength $loaded] loaded nets unannotated"
