# ECO 1 placement and repair of the new cells, with every released cell held

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/../rata_wge/corners.tcl
open_stage_corners 5_1_eco1_netlist.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the fill
# Fill is placed again after routing, so that it gets back its released cells in
# every row gap that the ECO leaves alone.
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "Removed $fill fill cells"

# Hold every released cell
set new_cells {}
set held {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "NONE" || $status eq "UNPLACED"} {
        lappend new_cells $inst
    } elseif {![$inst isFixed]} {
        lappend held [list $inst $status [$inst getLocation]]
        $inst setPlacementStatus FIRM
    }
}
puts "New cells: [llength $new_cells], held cells: [llength $held]"

# Seed each new cell at the centre of the released pins it connects to
# Nets of over 16 pins (clock leaves, scan enable, resets) say little about where a
# cell belongs and are left out. Cells that touch only new cells take the centre of
# their seeded neighbours, over a few rounds.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set seeded [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        dict set seeded [$inst getName] 1
    }
}
# Each added register starts on the released register whose clock leaf and scan enable
# it shares, so that neither net is stretched. Seeded at the centre of its logic, the
# first layout put pack_counted 83 ps of clock wire away from its leaf buffer, and hold
# missed by 36 ps at the fast corner.
set handle [open $build/reports/eco1_neighbours.txt]
foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign [split $line " "] added neighbour
    set inst [$block findInst $added]
    set box [[$block findInst $neighbour] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    dict set seeded [$inst getName] 1
}
close $handle
for {set round 0} {$round < 20} {incr round} {
    set progress 0
    foreach inst $new_cells {
        if {[dict exists $seeded [$inst getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pins [$net getITerms]
            if {[llength $pins] > 16} {
                continue
            }
            foreach other $pins {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [dict exists $seeded [$other_inst getName]]} {
                    lassign [pin_centre $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set seeded [$inst getName] 1
            incr progress
        }
    }
    if {!$progress} {
        break
    }
}
foreach inst $new_cells {
    if {![dict exists $seeded [$inst getName]]} {
        error "eco1: [$inst getName] touches no placed cell"
    }
}

# Legalize the new cells
detailed_placement
proc check_held {} {
    set moved 0
    foreach entry $::held {
        lassign $entry inst status location
        if {[$inst getLocation] ne $location} {
            puts "moved: [$inst getName] from $location to [$inst getLocation]"
            incr moved
        }
    }
    if {$moved} {
        error "eco1: $moved held cells moved"
    }
}
check_held

# Repair the new nets
# Released cells and the nets that the ECO left alone are dont-touch, so that repair
# only sizes and buffers the new logic and the nets it reads. The clock leaves and
# scan enables that the added registers joined stay dont-touch too.
estimate_parasitics -placement
set_dont_touch [get_cells *]
foreach inst $new_cells {
    unset_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets *]
set shared_nets {}
foreach inst $new_cells {
    foreach pin {CLK SE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set shared_nets [[$iterm getNet] getName] 1
        }
    }
}
set handle [open $build/reports/eco1_touched_nets.txt]
set repairable 0
foreach name [split [read $handle] "\n"] {
    if {$name ne "" && [$block findNet $name] ne "NULL" && ![dict exists $shared_nets $name]} {
        unset_dont_touch [get_nets $name]
        incr repairable
    }
}
close $handle
puts "Repairable: [llength $new_cells] cells, $repairable nets"
puts "Before repair:"
report_worst_slack -max
repair_design
repair_timing -setup -setup_margin 20
detailed_placement
check_held
check_placement
puts "After repair:"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# Release the held cells
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach entry $held {
    lassign $entry inst status location
    $inst setPlacementStatus $status
}
set count 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED} && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        incr count
    }
}
puts "Placed cells: $count"
save_stage 5_2_eco1_place.odb
