# Threshold-voltage swaps on a routed database
#
# ASAP7 builds each cell in three flavours (R, L and SL, slowest to fastest)
# on one layout, so a swap between flavours moves no wire. The procedures
# need the stage's block in ::block and time with the session's parasitics.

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

# The register that launches a path, or "" for a port, a macro or a cell
# outside the three flavours
proc start_register {path_end} {
    set pin [get_property $path_end startpoint]
    if {[get_cells -quiet -of_objects $pin] eq ""} {
        return ""
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
        return ""
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [flavour_of $master] eq "" || ![regexp {^(A?S?DFF|SDF)} [$master getName]]} {
        return ""
    }
    return $inst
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
# With with_start, the launching register joins them.
proc cells_on_paths {path_delay corner slack_max {with_start 0}} {
    set ends [find_timing_paths -path_delay $path_delay -corner $corner -slack_max $slack_max \
        -group_path_count 400 -endpoint_path_count 1]
    set names {}
    foreach path_end $ends {
        set insts [path_cells $path_end]
        if {$with_start && [start_register $path_end] ne ""} {
            lappend insts [start_register $path_end]
        }
        foreach inst $insts {
            if {[lsearch -exact $names [$inst getName]] < 0} {
                lappend names [$inst getName]
            }
        }
    }
    return [list [llength $ends] $names]
}

set ::swapped [dict create]
proc swap {inst master} {
    global swapped
    set name [$inst getName]
    if {![dict exists $swapped $name]} {
        dict set swapped $name [[$inst getMaster] getName]
    }
    $inst swapMaster $master
}

# Speed up the cells on each path under a setup slack, one flavour a round
proc speed_up {setup_target label} {
    for {set round 1} {$round <= 12} {incr round} {
        lassign [cells_on_paths max slow $setup_target] endpoints names
        if {$endpoints == 0} {
            break
        }
        set changed 0
        foreach name $names {
            set inst [$::block findInst $name]
            set index [lsearch $::flavours [flavour_of [$inst getMaster]]]
            if {$index < 0 || $index == [llength $::flavours] - 1} {
                continue
            }
            set faster [twin [$inst getMaster] [lindex $::flavours [expr {$index + 1}]]]
            if {$faster ne ""} {
                swap $inst $faster
                incr changed
            }
        }
        puts [format "%s setup round %d: %d endpoints under %.1f ps, %d cells faster, worst setup now %.1f ps" \
            $label $round $endpoints $setup_target $changed [worst max slow]]
        if {$changed == 0} {
            break
        }
    }
}

# Write every swap to a file and count the kinds
proc write_swaps {file label} {
    set record [open $file w]
    puts $record "# instance before after"
    set counts [dict create]
    dict for {name before} $::swapped {
        set after [[[$::block findInst $name] getMaster] getName]
        if {$after ne $before} {
            puts $record "$name $before $after"
            dict incr counts "[regsub {.*_ASAP7_75t_} $before {}] to [regsub {.*_ASAP7_75t_} $after {}]"
        }
    }
    close $record
    puts "$label swaps: [dict size $::swapped] cells touched; $counts"
}
