# Clock trees from the controllers at the west pins, then setup repair in
# functional mode; hold follows one mode at a time in flow/hold.tcl

source flow/settings.tcl
set previous 4_place
set corners {slow fast}
source flow/load.tcl
set cts_args {}
foreach hook [glob -nocomplain $hooks/cts.tcl] {
    source $hook
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# The controllers' cells, the test multiplexer and the clock gates keep the
# drive they were given. Sized down by load, they cost the trees 0.3 ns.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]] || [$inst getName] in $clock_roots} {
        $inst setDoNotTouch 1
    }
}

# registers and the read-data capture registers of each SRAM
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
proc capture_registers {macro} {
    set found {}
    set front [lmap iterm [$macro getITerms] {
        expr {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {$inst eq $macro} continue
                if {[dict exists $::registers [$inst getName]]} {
                    dict set found [$inst getName] $inst
                } else {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return [dict values $found]
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set captured_by {}
foreach macro $macros {
    set captures [capture_registers $macro]
    if {[llength $captures] == 0} {
        error "no capture register on [$macro getName] dout1"
    }
    foreach register $captures {
        dict set captured_by [$register getName] [$macro getName]
    }
}

# clock gate copies
# Each gate is copied once for every cluster of its registers and placed at
# the cluster's centre, so that the gate itself is the cluster's leaf driver.
# Copies share the gate's clock, enable and test enable. The registers that
# take one SRAM's read data form clusters of their own.
proc split_sinks {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $::gate_cluster_size && $width + $height <= $::gate_cluster_span * $::dbu} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}
set dbu [$block getDbUnitsPerMicron]
set clones 0
foreach gate [$block getInsts] {
    if {![regexp {__sdlclkp_} [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set key [expr {[dict exists $captured_by [[$iterm getInst] getName]] ? [dict get $captured_by [[$iterm getInst] getName]] : ""}]
        lassign [$iterm getAvgXY] found x y
        dict lappend groups $key [list $iterm $x $y]
    }
    set clusters {}
    dict for {key sinks} $groups {
        lappend clusters {*}[split_sinks $sinks]
    }
    set index 0
    foreach cluster $clusters {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
        if {$index == 0} {
            $gate setLocation $x $y
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
            # The test enable comes from the scan_en tree, which is dont-touch.
            foreach pin {CLK GATE SCE} {
                set net [[$gate findITerm $pin] getNet]
                set kept [$net isDoNotTouch]
                $net setDoNotTouch 0
                [$clone findITerm $pin] connect $net
                $net setDoNotTouch $kept
            }
            set net [odb::dbNet_create $block "[$output getName]_clone$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            if {[$gate getGroup] ne "NULL"} {
                [$gate getGroup] addInst $clone
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            $clone setDoNotTouch 1
            incr clones
        }
        incr index
    }
}
puts "clock gate copies: $clones"
detailed_placement
estimate_parasitics -placement

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -apply_ndr none {*}$cts_args

# The fast clock gate of each controller takes its clock from the pin, not
# through the tree's port buffer, which now serves the controller's own flops
# alone. That buffer cost every register of the domain 0.2 ns.
foreach root $clock_roots {
    set fast [$block findInst [string map {u_out_gate u_fast_gate} $root]]
    if {$fast eq "NULL" || $fast eq [$block findInst $root]} continue
    set clock_input [$fast findITerm CLK]
    set buffer [[[$clock_input getNet] getFirstOutput] getInst]
    set port_net [[$buffer findITerm A] getNet]
    if {![regexp {__clkbuf} [[$buffer getMaster] getName]] || [llength [$port_net getBTerms]] != 1} {
        error "[$fast getName] CLK is not behind a port buffer"
    }
    $fast setDoNotTouch 0
    $clock_input disconnect
    $clock_input connect $port_net
    $fast setDoNotTouch 1
    puts "[$fast getName] clocked from port [[lindex [$port_net getBTerms] 0] getName]"
}

# trunk nets, driven by the controllers, the test multiplexer or a clkbuf_16,
# at double width and spacing on met3 and met4
create_ndr -name $clock_ndr -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *clkbuf_16 [[$inst getMaster] getName]] || [$inst getName] in $clock_roots} {
            assign_ndr -ndr $clock_ndr -net [$net getName]
            incr trunks
        }
    }
}
puts "clock trunk nets with $clock_ndr: $trunks"

# SRAM read-capture order
# Port 1 read data changes right after the macro's rising edge, so every
# register that takes it must be clocked no later than the macro. clk1 is
# moved off the tree onto the deepest ungated net shared by its capture
# registers, behind a chain of buffers at least 7% slower than their own
# branch, so that the margin holds with the derates once the shared part is
# credited.
proc clock_nets_up {iterm} {
    set nets {}
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        lappend nets [list $net $gated]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?(buf|inv)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {__s?dlclkp} $master]} {
            set iterm [$inst findITerm CLK]
            set gated 1
        } else {
            break
        }
    }
    return $nets
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [$iterm getName]]
        }
    }
    return ""
}
proc register_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK CLK_N GATE}} {
            return $iterm
        }
    }
    return ""
}
set moved 0
foreach macro $macros {
    set captures [capture_registers $macro]
    if {[llength $captures] == 0} {
        error "no capture register on [$macro getName] dout1"
    }
    set shared {}
    foreach register $captures {
        set ungated [lmap entry [clock_nets_up [register_clock $register]] {
            expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}
        }]
        if {[llength $ungated] == 0} {
            set ungated [lmap entry [clock_nets_up [register_clock $register]] {lindex $entry 0}]
        }
        if {[llength $shared] == 0} {
            set shared $ungated
        } else {
            set shared [lmap net $shared {expr {$net in $ungated ? $net : [continue]}}]
        }
    }
    if {[llength $shared] == 0} {
        error "capture registers of [$macro getName] share no clock net"
    }
    set common [lindex $shared 0]
    set source [net_driver $common]
    set clock_pin [get_pins [$macro getName]/clk1]
    set name [string map {. _ / _ \\ {} [ {} ] {}} [$macro getName]]
    set first [insert_buffer -load_pins $clock_pin -buffer_cell $order_wire_buffer -buffer_name ${name}_clk1_order -net_name ${name}_clk1]
    set first_inst [$block findInst [get_full_name $first]]
    set input [$first_inst findITerm A]
    $input disconnect
    $input connect $common
    $first_inst setDoNotTouch 1
    # The first stage sits at the shared net's driver, so that the wire to
    # the macro hangs on the chain and not on the capture registers' branch.
    $first_inst setLocation {*}[[[$block findITerm [get_full_name $source]] getInst] getLocation]
    set capture_pins [lmap register $captures {get_pins [[register_clock $register] getName]}]
    for {set stages 1} {$stages <= 12} {incr stages} {
        estimate_parasitics -placement
        set met 1
        set missing 0.0
        foreach side {max min} {
            set start [get_property $source arrival_${side}_rise]
            set branch 0.0
            foreach pin $capture_pins {
                set branch [expr {max($branch, [get_property $pin arrival_${side}_rise] - $start)}]
            }
            set delayed [expr {[get_property $clock_pin arrival_${side}_rise] - $start}]
            if {$delayed < $order_ratio * $branch + $order_margin} {
                set met 0
                set missing [expr {max($missing, $order_ratio * $branch + $order_margin - $delayed)}]
            }
        }
        if {$met} break
        set stage_cell [expr {$missing > $order_long_delay ? $order_long_buffer : $order_buffer}]
        set extra [insert_buffer -load_pins $clock_pin -buffer_cell $stage_cell -buffer_name ${name}_clk1_order -net_name ${name}_clk1]
        [$block findInst [get_full_name $extra]] setDoNotTouch 1
    }
    puts [format "%s clk1 on %s behind %d buffers, %d capture registers" [$macro getName] [$common getName] $stages [llength $captures]]
    incr moved
}
puts "SRAM clk1 pins moved behind their capture registers' branch: $moved"

# Port budgets follow the tree, so the constraints are read again with the
# tree built.
set ::clock_tree_built 1
read_sdc $func_sdc

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > $reports/5_cts_latency.txt
report_clock_skew > $reports/5_cts_skew.txt
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_cts_setup.txt

write_db $results/5_cts.odb
write_def $results/5_cts.def
