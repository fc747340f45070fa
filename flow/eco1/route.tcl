# ECO 1 routing: the new and changed nets only, every released wire held

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/../rata_wge/corners.tcl
source [file dirname [info script]]/../scripts/drc_report.tcl
source [file dirname [info script]]/../scripts/held_reroute.tcl
open_stage_corners 5_2_eco1_place.odb
set block [ord::get_db_block]

# Names of the released cells
set start_names [dict create]
set handle [open $build/reports/eco1_start_cells.txt]
foreach name [split [read $handle] "\n"] {
    dict set start_names $name 1
}
close $handle

# Nets to route: those the netlist change touched, and every net that has no wire
set targets {}
set handle [open $build/reports/eco1_touched_nets.txt]
foreach name [split [read $handle] "\n"] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set targets [$net getName] $net
    }
}
close $handle
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        dict set targets [$net getName] $net
    }
}
# Add the released nets whose lower-metal wires cross a new cell
# They were routed over fill, and on M1 and M2 they block the new cells' pin access
# (the first routing of the ECO ended with 21 shorts and spacing faults on M2 between
# such wires and the new nets).
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(0.3 * $dbu)}]
set bucket [expr {5 * $dbu}]
set footprints [dict create]
set new_count 0
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
        continue
    }
    incr new_count
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    for {set bx [expr {[lindex $rect 0] / $bucket}]} {$bx <= [lindex $rect 2] / $bucket} {incr bx} {
        for {set by [expr {[lindex $rect 1] / $bucket}]} {$by <= [lindex $rect 3] / $bucket} {incr by} {
            dict lappend footprints $bx,$by $rect
        }
    }
}
set lower_layers {M1 M2}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_itr [odb::dbWirePathItr]
set crossing 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $targets [$net getName]]} {
        continue
    }
    set hit 0
    $path_itr begin $wire
    while {!$hit && [$path_itr getNextPath $path]} {
        while {!$hit && [$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $lower_layers} {
                continue
            }
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            for {set bx [expr {$x0 / $bucket}]} {!$hit && $bx <= $x1 / $bucket} {incr bx} {
                for {set by [expr {$y0 / $bucket}]} {!$hit && $by <= $y1 / $bucket} {incr by} {
                    if {![dict exists $footprints $bx,$by]} {
                        continue
                    }
                    foreach rect [dict get $footprints $bx,$by] {
                        lassign $rect rx0 ry0 rx1 ry1
                        if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
                            set hit 1
                            break
                        }
                    }
                }
            }
        }
    }
    if {$hit} {
        dict set targets [$net getName] $net
        incr crossing
    }
}
puts "Released nets crossing the $new_count new cells on [join $lower_layers /]: $crossing"
set targets [dict values $targets]
puts "Routing [llength $targets] nets"
set report [open $build/reports/eco1_routed_nets.txt w]
puts $report [join [lsort [lmap net $targets {$net getName}]] "\n"]
close $report

held_reroute $block $targets $build/reports/5_3_eco1_route_drc.rpt
lassign [drc_report_nets $build/reports/5_3_eco1_route_drc.rpt] violations names
puts "Routing violations: $violations"
save_stage 5_3_eco1_route.odb
