# Nets of one mode by the fill clearance they need, found by query on the
# timing graph of the routed database

source flow/settings.tcl
source [expr {[info exists ::env(FILL_SETTINGS)] ? $::env(FILL_SETTINGS) : "flow/fill_settings.tcl"}]
set input $::env(FILL_INPUT)
set mode $::env(MODE)
set classes_file $::env(FILL_CLASSES)

proc db_nets_of {pins} {
    set block [ord::get_db_block]
    set found {}
    foreach pin $pins {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[regexp {^(.+)/([^/]+)$} $name -> instance terminal]} {
            set inst [$block findInst $instance]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $terminal]}]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        } else {
            set port [$block findBTerm $name]
            set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set found [$net getName] $net
        }
    }
    return $found
}

# class -> dict of net name -> dbNet, for the constraints loaded
proc classify_nets {slack_limit} {
    set block [ord::get_db_block]
    set classes {}

    # the clock network: every net from a clock source to the register and
    # SRAM clock pins, with the controllers' gate and mux outputs, which the
    # database marks as signal nets
    set clock_sources {}
    foreach clock [all_clocks] {
        # a virtual clock has no source
        if {[catch {get_property $clock sources} sources]} continue
        lappend clock_sources {*}$sources
    }
    set clocks [db_nets_of [get_fanout -flat -trace_arcs all -from $clock_sources]]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
            dict set clocks [$net getName] $net
        }
    }
    dict set classes clock $clocks

    # the domain resets from their pins to every register they clear
    dict set classes reset_path [db_nets_of [get_fanout -flat -from [get_ports {dec_rst_n smp_rst_n}]]]

    # SRAM read data to its capture registers
    set read_pins [get_pins -quiet -filter "direction == output" *u_macro/dout*]
    if {[llength $read_pins] == 0} {
        error "fill classes: no SRAM read pin"
    }
    dict set classes sram_read [db_nets_of [get_fanout -flat -from $read_pins]]

    # port paths, clocks and resets left to their own classes
    set clock_ports [lmap source $clock_sources {get_full_name $source}]
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni {dec_rst_n smp_rst_n} && $name ni $clock_ports} {
            lappend inputs $port
        }
    }
    set ports [dict merge [db_nets_of [get_fanout -flat -from $inputs]] [db_nets_of [get_fanin -flat -to [all_outputs]]]]
    dict set classes port $ports

    # every net whose driver has less setup slack than the limit, so that
    # each path through it has less too
    set timing {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                break
            }
        }
        if {$driver eq ""} {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    set driver [get_ports -quiet [$port getName]]
                }
            }
        }
        if {$driver eq ""} continue
        set slack [get_property $driver slack_max]
        if {[string is double -strict $slack] && $slack < $slack_limit} {
            dict set timing [$net getName] $net
        }
    }
    dict set classes timing $timing
    return $classes
}

set_thread_count $threads
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $sram_lib
read_db $input

set ::clock_tree_built 1
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
source flow/extraction.tcl
extract_parasitics -ext_model_file [dict get $eco_rc_rules slow]
set spef [file rootname $classes_file].spef
write_spef $spef
read_sdc [dict get $mode_sdcs $mode]
set_propagated_clock [all_clocks]
read_spef $spef

set handle [open $classes_file w]
dict for {class nets} [classify_nets $fill_timing_slack] {
    puts "fill classes $mode: $class [dict size $nets] nets"
    foreach name [lsort [dict keys $nets]] {
        puts $handle "$class $name"
    }
}
close $handle
