# Read-back of the block's timing view at one corner: it reads cleanly, and
# the clock-to-output arc of the metric link carries the clock insertion,
# which must be at least the early mean arrival of dec_clk_gen that the
# hand-off constraints of this corner state

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

read_liberty $::env(CHECK_LIB)
set work [file rootname $::env(CHECK_LOG)]
set handle [open $work.wrapper.v w]
puts $handle "module wrapper (dec_clk, met_valid);"
puts $handle "  input dec_clk;"
puts $handle "  output met_valid;"
puts $handle "  ppmr_rx block (.dec_clk(dec_clk), .met_valid(met_valid));"
puts $handle "endmodule"
close $handle
read_verilog $work.wrapper.v
link_design wrapper

# The view gives the insertion as a clock tree path, which the timer takes
# off the clock-to-output arc of an ideal clock. With the clock propagated
# and a zero output delay, the arrival at the port is the whole arc.
set period 100.0
create_clock -name dec_clk -period $period [get_ports dec_clk]
set_propagated_clock [all_clocks]
set_output_delay 0.0 -clock dec_clk [get_ports met_valid]
set_load 0.0 [get_ports met_valid]
set_input_transition 0.0 [get_ports dec_clk]
puts "check: constraints read"
set paths [find_timing_paths -path_delay max -to [get_ports met_valid]]
if {![llength $paths]} {
    fail "no arc from dec_clk to met_valid"
    set arc 0.0
} else {
    set arc [expr {$period - [get_property [lindex $paths 0] slack]}]
}

set handle [open $::env(CHECK_REFERENCE)]
set text [read $handle]
close $handle
if {![regexp -line {^arrival dec_clk_gen (\S+) (\S+)$} $text -> early late]} {
    fail "no arrival of dec_clk_gen in $::env(CHECK_REFERENCE)"
    set early 0.0
}
puts [format "dec_clk to met_valid: %.3f ns, early mean arrival of dec_clk_gen %.3f ns" $arc $early]
if {$arc < $early} {
    fail [format "the arc (%.3f ns) is shorter than the clock insertion (%.3f ns)" $arc $early]
}

set name [file tail $::env(CHECK_LIB)]
if {[llength $failures]} {
    puts "check_lib $name: FAIL, [llength $failures] faults"
    exit 1
}
puts [format "check_lib %s: PASS, clock-to-output %.3f ns over an insertion of %.3f ns" $name $arc $early]
