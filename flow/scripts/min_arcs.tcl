# Early (min) clock-to-output arcs for a timing view
#
# write_timing_model writes one table for each clock-to-output arc, timed late
# (max). The cells' Liberty gives each input pin a smaller capacitance for early
# analysis, so a path timed early is faster than the same path timed late even
# without derates: the partition's dr_data[13] left its clock pin 300.1 ps after
# the edge early and 312.2 ps late (slow corner, no derates). A level that reads
# only the late table times hold from the block's outputs that much too late. On
# the seventh top, hold from u_part6's dr_data[13] into u_drain.pair_data[397]
# read +15.3 ps through the late views and +1.8 ps in flat timing (slow corner);
# with this early copy read by read_liberty -min, +3.8 ps.
#
# write_min_view reads every output's earliest and latest arrival in the
# session, at the session's own loads, and writes a copy of the model, under its own library name, in which each
# clock-to-output delay table is moved by the early less the late arrival of
# that output and edge. write_timing_model builds each table from that late
# arrival and the output driver's own table over the load axis, so the copy
# keeps the late table's load dependence: at the port net's total capacitance
# it gives the early arrival, and elsewhere it moves by the same amount (the
# early analysis's smaller pin capacitances on the port net itself are counted
# in the shift, which makes the copy a little earlier still, the safe side for
# hold). It checks that the late table, read at the net's total capacitance,
# gives the late arrival (within 3 ps), which ties each table to its output,
# edge and clock; entries away from that load come from the driver's table and
# are not checked. It stops on any value that it cannot read or match, and on
# any delay arc other than clock to output. On estimated wires (a placed
# partition) the tables and the session's own timing at the tables' loads
# differed by up to 14 ps, so it serves routed views, timed on extracted
# parasitics, only.
#
# Call it last, after write_timing_model, and after derate_input_checks if that
# runs: the input delays and clock uncertainty that derate_input_checks sets
# leave the arrivals at the outputs as they were. write_min_view unsets the
# derates, since the model is timed without them and the reading level applies
# its own.

# Linear interpolation (or extrapolation) of a one-index table
proc view_table_value {index values x} {
    set n [llength $index]
    for {set i 0} {$i < $n - 2} {incr i} {
        if {$x <= [lindex $index [expr {$i + 1}]]} {
            break
        }
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Total capacitance of the net on an output port (the larger figure, if two), from report_net
proc view_net_capacitance {port} {
    set net [get_nets -quiet $port]
    if {[llength $net] != 1} {
        error "min_arcs: no net named after the output $port"
    }
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp -line {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?\s*$} $text -> low high]} {
        error "min_arcs: no total capacitance in report_net of $port"
    }
    if {$high ne ""} {
        return $high
    }
    return $low
}

# Latest (max) or earliest (min) arrival of one edge at an output port, in the
# session's time unit, or "" if none
# write_timing_model reads every arrival at the port, whatever the exceptions to
# it (the top cuts its scan outputs with set_false_path), so this reads the
# port's own arrivals too, not path ends. A model's output has one
# clock-to-output arc and no arc from an input, so its arrivals all come from
# that arc's clock; the check against the model's table guards this.
proc view_output_arrival {port edge delay} {
    set pin [sta::get_port_pin_error "pin" $port]
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq "" || $vertex eq "NULL"} {
        error "min_arcs: no timing vertex at [get_full_name $port]"
    }
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $delay]
    if {$path eq "" || $path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# The model's clock-to-output delay tables: a list of
# {line pin edge related index values}, line being the values line's number
proc view_delay_tables {lines} {
    set tables {}
    set pin ""
    set table ""
    set related ""
    set type ""
    set index ""
    set number -1
    foreach line $lines {
        incr number
        if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
            set table ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set table ""
            set related ""
            set type ""
        } elseif {[regexp {related_pin : "(.+)";} $line -> related]} {
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
            set index ""
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table ""
        } elseif {$table ne "" && [regexp {^\s*index_1\("(.*)"\);$} $line -> text]} {
            set index [split [string map {" " ""} $text] ,]
        } elseif {$table ne "" && [regexp {^\s*values\("(.*)"\);$} $line -> text]} {
            if {$type in {min_clock_tree_path max_clock_tree_path}} {
                # the clock pin's insertion delay, written early and late already
                set table ""
                continue
            }
            if {$type ne "rising_edge"} {
                error "min_arcs: $pin has a $type delay arc; only clock-to-output arcs are handled"
            }
            set values [split [string map {" " ""} $text] ,]
            if {[llength $index] < 2 || [llength $index] != [llength $values]} {
                error "min_arcs: unread cell_$table table at $pin: $line"
            }
            foreach value [concat $index $values] {
                if {![string is double -strict $value]} {
                    error "min_arcs: unread value at $pin: $line"
                }
            }
            lappend tables [list $number $pin $table $related $index $values]
            set table ""
        }
    }
    return $tables
}

proc write_min_view {model min_model library_name} {
    unset_timing_derate
    set clock_of [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of [get_full_name $source] $clock
        }
    }
    set source [open $model]
    set lines [split [read $source] "\n"]
    close $source
    set tables [view_delay_tables $lines]
    if {[llength $tables] == 0} {
        error "min_arcs: no clock-to-output table in $model"
    }
    # Time the session once, so that every port has its arrivals
    find_timing_paths -path_delay min_max -group_path_count 1

    set shifted [dict create]
    set largest_shift 0
    set largest_mismatch 0
    set loads [dict create]
    foreach entry $tables {
        lassign $entry number pin edge related index values
        if {![dict exists $clock_of $related]} {
            error "min_arcs: $pin is related to $related, which carries no clock"
        }
        set port [get_ports $pin]
        if {[llength $port] != 1 || [get_property $port direction] ne "output"} {
            error "min_arcs: no output port $pin"
        }
        if {![dict exists $loads $pin]} {
            dict set loads $pin [view_net_capacitance $pin]
        }
        set load [dict get $loads $pin]
        set late [view_output_arrival $port $edge max]
        set early [view_output_arrival $port $edge min]
        if {$late eq "" || $early eq ""} {
            error "min_arcs: no $edge path timed from $related to $pin"
        }
        set written [view_table_value $index $values $load]
        set mismatch [expr {abs($written - $late)}]
        if {$mismatch > $largest_mismatch} {
            set largest_mismatch $mismatch
        }
        if {$mismatch > 3.0} {
            error [format "min_arcs: %s %s timed late %.5f ps, the model gives %.5f ps at %s fF" \
                $pin $edge $late $written $load]
        }
        set shift [expr {$early - $late}]
        if {$shift > 0} {
            error [format "min_arcs: %s %s timed early %.5f ps, after late %.5f ps" \
                $pin $edge $early $late]
        }
        if {$shift < $largest_shift} {
            set largest_shift $shift
        }
        set moved {}
        foreach value $values {
            lappend moved [format %.5f [expr {$value + $shift}]]
        }
        dict set shifted $number $moved
    }

    # Write the copy
    set renamed 0
    set patched {}
    set number -1
    foreach line $lines {
        incr number
        if {[regexp {^(\s*)library\s*\((.+)\)\s*\{} $line -> indent name]} {
            set line "${indent}library ($library_name) \{"
            incr renamed
        } elseif {[dict exists $shifted $number]} {
            regexp {^(\s*)values} $line -> indent
            set line [format {%svalues("%s");} $indent [join [dict get $shifted $number] ,]]
        }
        lappend patched $line
    }
    if {$renamed != 1} {
        error "min_arcs: found $renamed library headers in $model"
    }
    set target [open $min_model w]
    puts -nonewline $target [join $patched "\n"]
    close $target
    puts [format "Wrote %s: %d clock-to-output tables moved early by up to %.1f ps (late timing within %.3f ps of the model)" \
        $min_model [llength $tables] [expr {-$largest_shift}] $largest_mismatch]
}
