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
# write_min_view times every output of the model early and late in the session,
# from the clock of the arc's related pin, checks that the late arrival agrees
# with the model's table at the session's output load (within 1 ps: the tables
# are interpolated), and writes a copy of the model, under its own library name,
# whose clock-to-output delay tables are shifted by the early less the late
# arrival of that output and edge. The output transition tables and the checks
# stay as the model has them. It stops on any value it cannot read or match,
# and on any delay arc other than clock to output.
#
# Call it after write_timing_model, and after derate_input_checks if that runs:
# the input delays and clock uncertainty that it sets leave the arrivals at the
# outputs as they were. It unsets the derates itself, since the model is timed
# without them and the reading level applies its own.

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

# Arrival at an output port for one edge, early or late, from one clock, or "" if none
proc view_output_arrival {clock port edge delay} {
    set worst ""
    foreach path_end [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay \
                          -group_path_count 1 -endpoint_path_count 1] {
        set point [lindex [get_property $path_end points] end]
        set arrival [get_property $point arrival]
        if {$worst eq "" || ($delay eq "max" && $arrival > $worst)
                || ($delay eq "min" && $arrival < $worst)} {
            set worst $arrival
        }
    }
    return $worst
}

proc write_min_view {model min_model library_name load} {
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

    set patched {}
    set pin ""
    set table ""
    set related ""
    set index ""
    set count 0
    set largest_shift ""
    set largest_mismatch 0
    set renamed 0
    foreach line $lines {
        if {[regexp {^(\s*)library\s*\((.+)\)\s*\{} $line -> indent name]} {
            set line "${indent}library ($library_name) \{"
            incr renamed
        } elseif {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
            set table ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set table ""
            set related ""
            set type ""
        } elseif {[regexp {related_pin : "(.+)";} $line -> related]} {
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*cell_(rise|fall)\((\w+)\)} $line -> table template]} {
            set index ""
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table ""
        } elseif {$table ne "" && [regexp {^\s*index_1\("(.*)"\);$} $line -> text]} {
            set index [split [string map {" " ""} $text] ,]
        } elseif {$table ne "" && [regexp {^(\s*)values\("(.*)"\);$} $line -> indent text]} {
            if {$type in {min_clock_tree_path max_clock_tree_path}} {
                # the clock pin's insertion delay: written early and late already
                lappend patched $line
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
            foreach v [concat $index $values] {
                if {![string is double -strict $v]} {
                    error "min_arcs: unread value at $pin: $line"
                }
            }
            set port [get_ports $pin]
            if {[llength $port] != 1} {
                error "min_arcs: no output port $pin"
            }
            if {![dict exists $clock_of $related]} {
                error "min_arcs: $pin is related to $related, which carries no clock"
            }
            set clock [dict get $clock_of $related]
            set late [view_output_arrival $clock $port $table max]
            set early [view_output_arrival $clock $port $table min]
            if {$late eq "" || $early eq ""} {
                error "min_arcs: no $table path timed to $pin"
            }
            set written [view_table_value $index $values $load]
            set mismatch [expr {abs($written - $late)}]
            if {$mismatch > $largest_mismatch} {
                set largest_mismatch $mismatch
            }
            if {$mismatch > 1.0} {
                error "min_arcs: $pin $table timed late [format %.2f $late] ps, the model gives [format %.2f $written] ps at $load fF"
            }
            set shift [expr {$early - $late}]
            if {$shift > 0} {
                error "min_arcs: $pin $table timed early [format %.2f $early] ps, after late [format %.2f $late] ps"
            }
            if {$largest_shift eq "" || $shift < $largest_shift} {
                set largest_shift $shift
            }
            set shifted {}
            foreach v $values {
                lappend shifted [format %.5f [expr {$v + $shift}]]
            }
            set line [format {%svalues("%s");} $indent [join $shifted ,]]
            incr count
            set table ""
        }
        lappend patched $line
    }
    if {$renamed != 1} {
        error "min_arcs: found $renamed library headers in $model"
    }
    if {$count == 0} {
        error "min_arcs: no clock-to-output table in $model"
    }
    set target [open $min_model w]
    puts -nonewline $target [join $patched "\n"]
    close $target
    puts [format "Wrote %s: %d clock-to-output tables shifted early by up to %.1f ps (late timing within %.2f ps of the model)" \
        $min_model $count [expr {-$largest_shift}] $largest_mismatch]
}
