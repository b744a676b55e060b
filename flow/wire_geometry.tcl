# Wire geometry of a routed net: segments and points along the wire,
# counted from the driver's pin

proc wire_segments {net} {
    set segments {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {$x1 - $x0 >= $y1 - $y0} {
            set y [expr {($y0 + $y1) / 2}]
            lappend segments [list $x0 $y $x1 $y]
        } else {
            set x [expr {($x0 + $x1) / 2}]
            lappend segments [list $x $y0 $x $y1]
        }
    }
    return $segments
}

proc node_key {x y} {
    set step [expr {int(1.0 * $::dbu)}]
    return "[expr {round(double($x) / $step)}],[expr {round(double($y) / $step)}]"
}

# The wire as a graph: segment ends are nodes, segments and the vias between
# layers are edges, and a segment that another one meets along its length is
# cut there. Distances and predecessors are taken from the driver's pin.
proc wire_graph {net} {
    set segments [wire_segments $net]
    set snap [expr {int(1.0 * $::dbu)}]
    set nodes {}
    set edges {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set a [node_key $x0 $y0]
        set b [node_key $x1 $y1]
        dict set nodes $a [list $x0 $y0]
        dict set nodes $b [list $x1 $y1]
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        dict lappend edges $a [list $b $length]
        dict lappend edges $b [list $a $length]
    }
    set keys [dict keys $nodes]
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        foreach key $keys {
            lassign [dict get $nodes $key] x y
            if {$x0 == $x1 && abs($x - $x0) <= $snap && $y > min($y0, $y1) && $y < max($y0, $y1)} {
                set along [list [expr {abs($y - $y0)}] [expr {abs($y1 - $y)}]]
            } elseif {$y0 == $y1 && abs($y - $y0) <= $snap && $x > min($x0, $x1) && $x < max($x0, $x1)} {
                set along [list [expr {abs($x - $x0)}] [expr {abs($x1 - $x)}]]
            } else {
                continue
            }
            foreach end [list [node_key $x0 $y0] [node_key $x1 $y1]] length $along {
                dict lappend edges $key [list $end $length]
                dict lappend edges $end [list $key $length]
            }
        }
    }
    foreach a $keys {
        lassign [dict get $nodes $a] ax ay
        foreach b $keys {
            if {$a eq $b} continue
            lassign [dict get $nodes $b] bx by
            set gap [expr {abs($ax - $bx) + abs($ay - $by)}]
            if {$gap <= 2 * $snap} {
                dict lappend edges $a [list $b $gap]
            }
        }
    }
    set start [nearest_node $nodes [pin_xy [driver_of $net]]]
    set distance [dict create $start 0]
    set previous [dict create $start ""]
    set open [list $start]
    while {[llength $open] > 0} {
        set open [lsort -command [list by_distance $distance] $open]
        set node [lindex $open 0]
        set open [lrange $open 1 end]
        foreach edge [dict get $edges $node] {
            lassign $edge next length
            set candidate [expr {[dict get $distance $node] + $length}]
            if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
                dict set distance $next $candidate
                dict set previous $next $node
                lappend open $next
            }
        }
    }
    return [list $nodes $distance $previous]
}

proc nearest_node {nodes xy} {
    lassign $xy px py
    set found ""
    dict for {key point} $nodes {
        lassign $point x y
        set gap [expr {abs($x - $px) + abs($y - $py)}]
        if {$found eq "" || $gap < $best} {
            set found $key
            set best $gap
        }
    }
    return $found
}

proc by_distance {distance a b} {
    expr {[dict get $distance $a] - [dict get $distance $b]}
}

# the point of the wire on the way from the driver to a node, at a given
# distance from the driver
proc point_on_path {graph node goal} {
    lassign $graph nodes distance previous
    while {[dict get $previous $node] ne ""} {
        set before [dict get $previous $node]
        set far [dict get $distance $node]
        set near [dict get $distance $before]
        if {$goal >= $near} {
            lassign [dict get $nodes $before] x0 y0
            lassign [dict get $nodes $node] x1 y1
            set t [expr {$far > $near ? double($goal - $near) / ($far - $near) : 0.0}]
            return [list [expr {round($x0 + $t * ($x1 - $x0))}] [expr {round($y0 + $t * ($y1 - $y0))}]]
        }
        set node $before
    }
    return [dict get $nodes $node]
}

# the point at a fraction of the way to the farthest end of the wire
proc point_along {net fraction} {
    set graph [wire_graph $net]
    lassign $graph nodes distance
    set far 0
    set end ""
    dict for {key value} $distance {
        if {$value > $far} {
            set far $value
            set end $key
        }
    }
    return [list {*}[point_on_path $graph $end [expr {$fraction * $far}]] $far]
}
