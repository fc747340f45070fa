# Top repeaters on the routed database: long wires into the partitions' inputs
#
# A partition's timing view gives its input pins no slew limit, so sign-off,
# which times the top through the views, reads a slow edge at such a pin as
# clean; flat timing reads it at the partition's first cell behind the pin,
# against that cell's limit of 320 ps. The ECO stage (eco.tcl) holds the
# partitions' inputs to 250 ps by a faster flavour of the driver. Where the
# driver is already the fastest flavour, the wire is too long for it: flat
# timing of release 1.1's first layout (run own_checks_3) read 354.7 ps at the
# input buffers behind u_part2's and u_part6's test_mode, both driven by one
# BUFx6f (SL) above u_part2, whose wire runs about 250 um round u_part2 to the
# channel between the two partitions.
#
# This stage halves such a wire. For each net that still brings a partition
# input over the limit, a repeater (a copy of the net's driver) is placed on the
# net's own route, at the point from which the driver and the pins over the
# limit are about equally far, and drives those pins. The repeater is legalized
# with every other cell held, and its two nets are routed again with every
# other wire held (held_reroute.tcl), together with the nets whose M1 or M2
# wires cross the repeater. The router's report of this session, in
# reports/5_4_repeat_drc.rpt, judges the new wires against all the held metal,
# and the stage stops if it lists a violation.
#
# The wires are timed with the ECO's extraction (5_3_eco.spef), which the
# threshold-voltage swaps left valid, since they move no wire.

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../scripts/drc_report.tcl
source [file dirname [info script]]/../scripts/held_reroute.tcl
open_stage_corners 5_3_eco.odb
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time as sign-off's functional mode, on the extracted wires
set ::flow_free_test_controls 0
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
}

# The partitions' input pins over the ECO's limit, by net
set partition_pin_slew 250.0
set partition_inputs [get_pins -of_objects [get_cells u_part*] -filter "direction == input && name != clk"]
if {[llength $partition_inputs] < 8 * 100} {
    error "repeat: found only [llength $partition_inputs] partition input pins"
}
set over [dict create]
foreach pin $partition_inputs {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "repeat: no slew at [get_full_name $pin] ($slew)"
    }
    if {$slew > $partition_pin_slew} {
        set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] \
            findITerm [get_property $pin lib_pin_name]]
        dict lappend over [[$iterm getNet] getName] $iterm
        puts [format "Over %.0f ps: %s at %.1f ps" $partition_pin_slew [get_full_name $pin] $slew]
    }
}
if {[dict size $over] == 0} {
    puts "Repeaters: none needed"
    file delete -force $build/reports/5_4_repeat_drc.rpt
    set handle [open $build/reports/5_4_repeat_drc.rpt w]
    close $handle
    save_stage 5_4_repeat.odb
    exit
}

# Macro outlines, where no repeater can stand
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc in_macro {x y} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The point on a net's route, outside the macros, that halves the wire
# The route is read as a graph of its segments' end points (vias join the
# layers at one point), and distances are taken along it: from the driver's
# pin, and from the nearest of the pins over the limit. The chosen point, among
# points taken every micron along each segment, has the smaller of the larger
# of the two. (A straight-line distance would pick a point beside the pins
# whenever the wire detours round a partition, as test_mode's does.)
proc route_segments {net} {
    set segments {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set path_itr [odb::dbWirePathItr]
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
        set point [$path cget -point]
        set from [list [$point getX] [$point getY]]
        while {[$path_itr getNextShape $path_shape]} {
            set point [$path_shape cget -point]
            set to [list [$point getX] [$point getY]]
            if {![[$path_shape cget -shape] isVia] && $to ne $from} {
                lappend segments [list $from $to]
            }
            set from $to
        }
    }
    # A branch starts inside another segment: split that segment there
    set nodes [dict create]
    foreach segment $segments {
        foreach point $segment {
            dict set nodes $point 1
        }
    }
    set split {}
    foreach segment $segments {
        lassign $segment a b
        lassign $a ax ay
        lassign $b bx by
        set inner {}
        foreach point [dict keys $nodes] {
            lassign $point x y
            if {$point ne $a && $point ne $b
                    && (($ax == $bx && $x == $ax && $y > min($ay, $by) && $y < max($ay, $by))
                        || ($ay == $by && $y == $ay && $x > min($ax, $bx) && $x < max($ax, $bx)))} {
                lappend inner [list [manhattan $a $point] $point]
            }
        }
        set from $a
        foreach entry [lsort -integer -index 0 $inner] {
            lappend split [list $from [lindex $entry 1]]
            set from [lindex $entry 1]
        }
        lappend split [list $from $b]
    }
    return $split
}
proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# Distances along the segments from the nodes nearest the given points
proc tree_distances {segments sources} {
    set neighbours [dict create]
    foreach segment $segments {
        lassign $segment a b
        set length [manhattan $a $b]
        dict lappend neighbours $a [list $b $length]
        dict lappend neighbours $b [list $a $length]
    }
    set distance [dict create]
    foreach source $sources {
        set nearest {}
        set best {}
        foreach node [dict keys $neighbours] {
            set d [manhattan $node $source]
            if {$best eq "" || $d < $best} {
                set best $d
                set nearest $node
            }
        }
        dict set distance $nearest 0
    }
    # Bellman-Ford sweeps; the route has at most a few hundred nodes
    set changed 1
    while {$changed} {
        set changed 0
        dict for {node d} $distance {
            foreach entry [dict get $neighbours $node] {
                lassign $entry other length
                set through [expr {$d + $length}]
                if {![dict exists $distance $other] || $through < [dict get $distance $other]} {
                    dict set distance $other $through
                    set changed 1
                }
            }
        }
    }
    return $distance
}
proc route_midpoint {net driver_xy pin_points} {
    set segments [route_segments $net]
    if {[llength $segments] == 0} {
        return {}
    }
    set from_driver [tree_distances $segments [list $driver_xy]]
    set from_pins [tree_distances $segments $pin_points]
    set best {}
    set best_cost {}
    foreach segment $segments {
        lassign $segment a b
        if {![dict exists $from_driver $a] || ![dict exists $from_driver $b]} {
            error "repeat: the route of [$net getName] is not connected"
        }
        set length [manhattan $a $b]
        for {set s 0} {$s <= $length} {incr s $::dbu} {
            set x [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $s / max($length, 1)}]
            set y [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $s / max($length, 1)}]
            if {[in_macro $x $y]} {
                continue
            }
            set d_driver [expr {min([dict get $from_driver $a] + $s, [dict get $from_driver $b] + $length - $s)}]
            set d_pins [expr {min([dict get $from_pins $a] + $s, [dict get $from_pins $b] + $length - $s)}]
            set cost [expr {max($d_driver, $d_pins)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $x $y $d_driver $d_pins]
            }
        }
    }
    return $best
}

# Place a repeater on each such net
set repeaters {}
set targets {}
set index 0
dict for {name loads} $over {
    set net [$block findNet $name]
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        }
    }
    if {[llength $driver] != 1 || [$net getWire] eq "NULL"} {
        error "repeat: net $name has [llength $driver] drivers or no wire"
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] || [$net getSigType] eq "CLOCK"} {
        error "repeat: net $name is driven by [$master getName], not a data buffer"
    }
    set pin_points [lmap iterm $loads {centre [$iterm getBBox]}]
    set driver_xy [centre [$driver getBBox]]
    set point [route_midpoint $net $driver_xy $pin_points]
    if {$point eq ""} {
        error "repeat: net $name has no route point outside the macros"
    }
    lassign $point x y d_driver d_pins
    # Find a free name
    while {[$block findInst repeat_$index] ne "NULL" || [$block findNet repeat_${index}_net] ne "NULL"} {
        incr index
    }
    set inst [odb::dbInst_create $block $master repeat_$index]
    set new_net [odb::dbNet_create $block repeat_${index}_net]
    $new_net setSigType SIGNAL
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
        } else {
            $iterm connect $new_net
        }
    }
    puts [format "Repeater repeat_%d (%s) on %s at (%.1f, %.1f) um, %.1f um of route from the driver, %.1f um to the nearest pin: %s" \
        $index [$master getName] $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$d_driver / double($dbu)}] [expr {$d_pins / double($dbu)}] \
        [lmap iterm $loads {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
    lappend repeaters $inst
    lappend targets $net $new_net
    incr index
}
global_connect

# Legalize the repeaters with every other cell held
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $repeaters $inst] < 0 && ![$inst isFixed]} {
        lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation]]
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
set moved 0
foreach entry $held {
    lassign $entry inst status location
    if {[$inst getLocation] ne $location} {
        incr moved
    }
    $inst setPlacementStatus $status
}
if {$moved} {
    error "repeat: $moved held cells moved in legalization"
}
foreach inst $repeaters {
    lassign [$inst getLocation] x y
    puts [format "Legalized %s at (%.2f, %.2f) um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
check_placement

# Route the repeaters' nets and the nets over them, every other wire held
set crossing [nets_over_cells $block $repeaters 0.3]
foreach net $crossing {
    if {[lsearch -exact $targets $net] < 0} {
        lappend targets $net
    }
}
puts "Rerouted nets: [lmap net $targets {$net getName}]"
held_reroute $block $targets $build/reports/5_4_repeat_drc.rpt
lassign [drc_report_nets $build/reports/5_4_repeat_drc.rpt] after names
puts "Routing violations after the repeaters: $after"
if {$after > 0} {
    error "repeat: the router left $after violations on $names (reports/5_4_repeat_drc.rpt)"
}
save_stage 5_4_repeat.odb
