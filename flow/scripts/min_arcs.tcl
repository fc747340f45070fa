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
# write_min_view gives the outputs each load of the model's table index in
# turn, times each output early and late from the clock of the arc's related
# pin, checks that the late arrival agrees with the model's table entry, and
# writes a copy of the model, under its own library name, in which each
# clock-to-output delay entry is moved by the early less the late arrival at
# that load. The agreement asked for is 2 ps: write_timing_model's own load
# sweep and set_load differed by up to 1.2 ps on the partition's scan outputs
# (slow corner), while a damaged entry, 5 ps off, stopped it. On estimated
# wires (a placed partition) they differed by up to 14 ps, so it serves routed
# views, timed on extracted parasitics, only. The output
# transition tables and the checks stay as the model has them. It stops on any
# value that it cannot read or match, and on any delay arc other than clock to
# output.
#
# Call it last, after write_timing_model, and after derate_input_checks if that
# runs: the input delays and clock uncertainty that derate_input_checks sets
# leave the arrivals at the outputs as they were. write_min_view unsets the
# derates, since the model is timed without them and the reading level applies
# its own, and leaves the outputs at the table's largest load.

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

    # Every table must share one load index, which the outputs then take in turn
    set index [lindex $tables 0 4]
    set ports {}
    foreach entry $tables {
        lassign $entry number pin edge related table_index values
        if {$table_index ne $index} {
            error "min_arcs: $pin's cell_$edge table has the index {$table_index}, not {$index}"
        }
        if {![dict exists $clock_of $related]} {
            error "min_arcs: $pin is related to $related, which carries no clock"
        }
        set port [get_ports $pin]
        if {[llength $port] != 1 || [get_property $port direction] ne "output"} {
            error "min_arcs: no output port $pin"
        }
        lappend ports $port
    }
    set shifted [dict create]
    set largest_shift 0
    set largest_mismatch 0
    for {set k 0} {$k < [llength $index]} {incr k} {
        set_load [lindex $index $k] $ports
        foreach entry $tables {
            lassign $entry number pin edge related table_index values
            set clock [dict get $clock_of $related]
            set port [get_ports $pin]
            set late [view_output_arrival $clock $port $edge max]
            set early [view_output_arrival $clock $port $edge min]
            if {$late eq "" || $early eq ""} {
                error "min_arcs: no $edge path timed from $related to $pin"
            }
            set written [lindex $values $k]
            set mismatch [expr {abs($written - $late)}]
            if {$mismatch > $largest_mismatch} {
                set largest_mismatch $mismatch
            }
            if {$mismatch > 2.0} {
                error [format "min_arcs: %s %s at %s fF timed late %.5f ps, the model wrote %s" \
                    $pin $edge [lindex $index $k] $late $written]
            }
            set shift [expr {$early - $late}]
            if {$shift > 0} {
                error [format "min_arcs: %s %s at %s fF timed early %.5f ps, after late %.5f ps" \
                    $pin $edge [lindex $index $k] $early $late]
            }
            if {$shift < $largest_shift} {
                set largest_shift $shift
            }
            dict lappend shifted $number [format %.5f [expr {$written + $shift}]]
        }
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
    puts [format "Wrote %s: %d clock-to-output tables of %d entries moved early by up to %.1f ps (late timing within %.3f ps of the model)" \
        $min_model [llength $tables] [llength $index] [expr {-$largest_shift}] $largest_mismatch]
}
