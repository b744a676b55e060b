# Metal fill by the platform's rules, and for a grade that asks for it, kept
# clear of the clock wires on the layers above and below

density_fill -rules $platform/fill.json
if {[info exists fill_clock_clearance]} {
    source flow/fill_clearance.tcl
    set cleared [clear_fill $fill_clock_clearance]
    dict for {layer count} $cleared {
        puts "fill clearance: $count shapes removed on $layer"
    }
    set left [llength [fill_in_clearance $fill_clock_clearance]]
    if {$left != 0} {
        error "$left fill shapes still within $fill_clock_clearance um of a clock wire"
    }
}
