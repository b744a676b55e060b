# The ECO stages' held-wire check on a planted fault: one net is routed again
# by the stages' own procedure, and in the fault cases a held net's wire is
# changed right after the router has run, as a router that touched it would

source flow/settings.tcl
set case $::env(FAULT_CASE)
set output held_wire_$case
set reports $::env(FAULT_DIR)
set_thread_count $threads
read_db $::env(CHECKPOINT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/eco_routing.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer 0.0
}

# the net to route again, and the held net to change
set routed_net [$block findNet $::env(ROUTED_NET)]
set held_net [$block findNet $::env(HELD_NET)]
if {$routed_net eq "NULL" || $held_net eq "NULL" || [$routed_net getWire] eq "NULL" || [$held_net getWire] eq "NULL"} {
    puts "HELD_WIRE_FAULT FAIL: $::env(ROUTED_NET) or $::env(HELD_NET) is not a routed net"
    exit 1
}
global_route -start_incremental

# The change goes in after the first detailed route, while the held nets
# are still marked special, so only the check afterwards can see it.
proc plant {} {
    set wire [$::held_net getWire]
    switch $::case {
        stub {
            set shape [odb::dbShape]
            set shapes [odb::dbWireShapeItr]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {![$shape isVia]} break
            }
            set layer [$shape getTechLayer]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set encoder [odb::dbWireEncoder]
            $encoder append $wire
            $encoder newPath $layer ROUTED
            $encoder addPoint $x $y
            $encoder addPoint [expr {$x + 2 * $::dbu}] $y
            $encoder end
            puts "planted: a 2 um [$layer getName] stub on [$::held_net getName] at [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] um"
        }
        removed {
            odb::dbWire_destroy $wire
            puts "planted: the wire of [$::held_net getName] removed"
        }
    }
}
if {$case ne "clean"} {
    rename detailed_route router_detailed_route
    set planted 0
    proc detailed_route {args} {
        set result [uplevel 1 [list router_detailed_route {*}$args]]
        if {!$::planted} {
            set ::planted 1
            plant
        }
        return $result
    }
}

set touched [dict create [$routed_net getName] $routed_net]
set failed [catch {reroute $touched} error]
puts "reroute: [expr {$failed ? "stopped, $error" : "finished"}]"
set expected "the router changed 1 held nets: [$held_net getName]"
if {$case eq "clean" && !$failed} {
    puts "HELD_WIRE_FAULT PASS: clean, the held-wire check passes with one net routed again"
} elseif {$case ne "clean" && $failed && [string match "*$expected*" $error]} {
    puts "HELD_WIRE_FAULT PASS: $case, the held-wire check stops the stage on [$held_net getName]"
} else {
    puts "HELD_WIRE_FAULT FAIL: $case, [expr {$failed ? "stopped with: $error" : "not stopped"}]"
    exit 1
}
