# Top timing ECO on the routed database: threshold-voltage swaps only
#
# ASAP7 builds each cell in three flavours (R, L and SL, slowest to fastest)
# on one layout: the same outline, pins and metal, only the implant layers
# differ. So a swap between flavours needs no placement and no routing, and
# leaves every wire of the routed database as it is. This stage times the
# routed wires, speeds up cells on the setup paths that miss, sharpens the
# edge at a pin over the slew limit, slows down cells on the hold paths that
# miss where setup allows, and writes the database on for fill. It changes
# nothing else.
#
# The wires are extracted in a session of their own (ECO_EXTRACT=1), which
# writes only the SPEF: extract_parasitics drops the wires' patches from the
# database in memory, and a database saved after it lost every minimum-area
# patch (sign-off found 14,875 minimum-area misses on M2 alone). The swaps
# then run on the routed database as read, timed with that SPEF.
#
# The timing is the functional mode's with the test controls held, as
# sign-off times it (the flow's other stages leave them free so that shift
# paths are repaired too). Clock-tree cells are never swapped, and a register
# only to sharpen the edge at a pin it drives over the slew limit.

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/corners.tcl
open_stage_corners 5_2_route_repair.odb
file mkdir $build/reports
set block [ord::get_db_block]

# Extract the routed wires, in a session that saves no database
# ASAP7 has one set of extraction rules, which serves both corners.
if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $build/5_3_eco.spef
    puts "Wrote 5_3_eco.spef"
    exit
}

# Hold the test controls, as sign-off's functional mode does
set ::flow_free_test_controls 0
read_sdc $::env(FLOW_SDC)

# Time on the extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
}
puts "Before the ECO: routed, extracted, test controls held"
report_corners

# A tighter slew limit at the partitions' inputs, for this stage only
# A partition's timing view gives its pins no slew limit, and the wire inside
# from the pin to its first cell slows the edge further: flat timing of the
# sixth top found 332 ps at the hold buffer behind u_part6's dr_pull (the fifth
# top: 758 ps behind bc_data[19]), where sign-off's check through the view
# reads the pin as clean. The ECO's slew step therefore holds the partitions'
# input pins to this limit.
# (The SDC's set_max_transition takes no pins, so the stage reads their slews.)
set partition_pin_slew 250.0
set partition_inputs [get_pins -of_objects [get_cells u_part*] -filter "direction == input && name != clk"]
if {[llength $partition_inputs] < 8 * 100} {
    error "eco: found only [llength $partition_inputs] partition input pins"
}
proc slow_partition_pins {} {
    set slow {}
    foreach pin $::partition_inputs {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "eco: no slew at [get_full_name $pin] ($slew)"
        }
        if {$slew > $::partition_pin_slew} {
            lappend slow [list [get_full_name $pin] $slew]
        }
    }
    return $slow
}

# Targets, in ps
# Setup is repaired to +5 ps and hold to +3 ps. A cell is slowed for hold only
# where the worst setup path through it keeps 25 ps after the swap's loss.
set setup_target 5.0
set hold_target 3.0
set setup_keep 25.0
set flavours {R L SL}

# The twin of a master in another flavour, or "" when there is none or its
# layout differs
proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        return $flavour
    }
    return ""
}
proc twin {master flavour} {
    set name [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] _ASAP7_75t_$flavour]
    set other [[ord::get_db] findMaster $name]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth]
            || [$other getHeight] != [$master getHeight]} {
        return ""
    }
    foreach mterm [$master getMTerms] {
        set twin_mterm [$other findMTerm [$mterm getName]]
        if {$twin_mterm eq "NULL"} {
            return ""
        }
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set twin_boxes {}
        foreach mpin [$twin_mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend twin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $boxes] ne [lsort $twin_boxes]} {
            return ""
        }
    }
    return $other
}

# The swappable cells on a path: combinational cells after its startpoint,
# never the clock tree, a register, a macro or a cell outside the three flavours
proc path_cells {path_end} {
    set cells {}
    set started 0
    set start [get_full_name [get_property $path_end startpoint]]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {!$started} {
            if {$name eq $start} {
                set started 1
            }
            continue
        }
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        # (the database's own object: a timer name escapes the brackets of a bus bit)
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL"} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [flavour_of $master] eq ""
                || [regexp {^(A?S?DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

# The worst slack over every path group
proc worst {path_delay corner} {
    set ends [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1]
    if {[llength $ends] == 0} {
        error "eco: no $path_delay path at the $corner corner"
    }
    set slack ""
    foreach path_end $ends {
        set value [get_property $path_end slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# The cells on the paths that end under a slack, each once, collected before
# any swap: a swap rebuilds the cell's pins in the timer, and the paths found
# before it then point at pins that are gone.
proc cells_on_paths {path_delay corner slack_max} {
    set ends [find_timing_paths -path_delay $path_delay -corner $corner -slack_max $slack_max \
        -group_path_count 400 -endpoint_path_count 1]
    set names {}
    foreach path_end $ends {
        foreach inst [path_cells $path_end] {
            if {[lsearch -exact $names [$inst getName]] < 0} {
                lappend names [$inst getName]
            }
        }
    }
    return [list [llength $ends] $names]
}

set swapped [dict create]
proc swap {inst master} {
    global swapped
    set name [$inst getName]
    if {![dict exists $swapped $name]} {
        dict set swapped $name [[$inst getMaster] getName]
    }
    $inst swapMaster $master
}

# Setup: speed up the cells on each missing path, one flavour a round
for {set round 1} {$round <= 12} {incr round} {
    lassign [cells_on_paths max slow $setup_target] endpoints names
    if {$endpoints == 0} {
        break
    }
    set changed 0
    foreach name $names {
        set inst [$block findInst $name]
        set index [lsearch $flavours [flavour_of [$inst getMaster]]]
        if {$index < 0 || $index == [llength $flavours] - 1} {
            continue
        }
        set faster [twin [$inst getMaster] [lindex $flavours [expr {$index + 1}]]]
        if {$faster ne ""} {
            swap $inst $faster
            incr changed
        }
    }
    puts [format "ECO setup round %d: %d endpoints under %.1f ps, %d cells faster, worst setup now %.1f ps" \
        $round $endpoints $setup_target $changed [worst max slow]]
    if {$changed == 0} {
        break
    }
}

# Slew: a faster flavour of the driver sharpens the edge
for {set round 1} {$round <= 4} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pin_names {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            lappend pin_names $pin_name
        }
    }
    set slow_pins [slow_partition_pins]
    puts "ECO slew round $round: [llength $pin_names] pins over the limit, [llength $slow_pins] partition inputs over $partition_pin_slew ps"
    foreach item $slow_pins {
        lappend pin_names [lindex $item 0]
    }
    set drivers {}
    foreach pin_name $pin_names {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] \
                -filter "direction == output"] {
            lappend drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
        }
    }
    if {[llength $drivers] == 0} {
        break
    }
    set changed 0
    foreach name [lsort -unique $drivers] {
        set inst [$block findInst $name]
        # A register may drive the pin (a scan chain's long hop to its next flop);
        # its faster twin keeps its clock pin, and hold is checked below. A cell
        # that drives a clock net is never swapped.
        if {$inst eq "NULL" || [regexp {^ICG} [[$inst getMaster] getName]]} {
            continue
        }
        set drives_clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                    && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        set index [lsearch $flavours [flavour_of [$inst getMaster]]]
        if {$index < 0 || $index == [llength $flavours] - 1} {
            continue
        }
        set faster [twin [$inst getMaster] [lindex $flavours [expr {$index + 1}]]]
        if {$faster ne ""} {
            swap $inst $faster
            incr changed
        }
    }
    puts "ECO slew round $round: [llength [lsort -unique $drivers]] drivers of pins over the limit, $changed faster"
    if {$changed == 0} {
        break
    }
}

# Hold: slow down the cells on each missing path where setup allows
for {set round 1} {$round <= 12} {incr round} {
    lassign [cells_on_paths min fast $hold_target] endpoints names
    if {$endpoints == 0} {
        break
    }
    set changed 0
    foreach name $names {
        set inst [$block findInst $name]
        set index [lsearch $flavours [flavour_of [$inst getMaster]]]
        if {$index <= 0} {
            continue
        }
        set slower [twin [$inst getMaster] [lindex $flavours [expr {$index - 1}]]]
        if {$slower eq ""} {
            continue
        }
        set before [$inst getMaster]
        swap $inst $slower
        set through [find_timing_paths -path_delay max -corner slow \
            -through [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
        if {[llength $through] && [get_property [lindex $through 0] slack] < $setup_keep} {
            $inst swapMaster $before
            continue
        }
        incr changed
    }
    puts [format "ECO hold round %d: %d endpoints under %.1f ps, %d cells slower, worst hold now %.1f ps" \
        $round $endpoints $hold_target $changed [worst min fast]]
    if {$changed == 0} {
        break
    }
}

# Record every swap
set record [open $build/reports/5_3_eco_swaps.txt w]
puts $record "# instance before after"
set counts [dict create]
dict for {name before} $swapped {
    set after [[[$block findInst $name] getMaster] getName]
    if {$after ne $before} {
        puts $record "$name $before $after"
        dict incr counts "[regsub {.*_ASAP7_75t_} $before {}] to [regsub {.*_ASAP7_75t_} $after {}]"
    }
}
close $record
puts "ECO swaps: [dict size $swapped] cells touched; $counts"

puts "After the ECO: routed, extracted, test controls held"
puts "Partition input pins over $partition_pin_slew ps: [slow_partition_pins]"
report_corners
save_stage 5_3_eco.odb
