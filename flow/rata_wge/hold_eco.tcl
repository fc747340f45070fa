# Top hold ECO on the routed database: delay buffers ahead of short hold paths
#
# After detailed routing the top's worst hold paths at the fast corner are
# scan hops, a flop's QN wired straight to the next flop's SI, where the
# capture clock arrives up to 50 ps after the launch clock (the first
# sign-off of the top read +1.8 ps on u_drain.side_data[229]/SI). The
# threshold-voltage ECO cannot slow them, since such a path has no cell
# between its two flops. Hold repair at global routing asked for 10 ps of
# margin, which detailed routing's clock wires then took back.
#
# This stage puts one BUFx2 (R) ahead of each endpoint that has less than
# the target left at the fast corner, where the endpoint's setup slack at the
# slow corner keeps the stated reserve. The new buffers are legalized with
# every other cell locked, and only the nets whose pins changed are routed
# again, with every other wire held (held_reroute.tcl).

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../scripts/drc_report.tcl
source [file dirname [info script]]/../scripts/held_reroute.tcl
open_stage_corners 5_3_eco.odb
file mkdir $build/reports
set block [ord::get_db_block]

# Time hold from the partitions' outputs early, as final timing does
foreach corner {slow fast} {
    read_liberty -corner $corner -min [string map [list wge_part_slow.lib wge_part_${corner}_min.lib] \
        [lsearch -inline $::platform(ADDITIONAL_LIBS) *wge_part_slow.lib]]
}

# Hold the test controls, as sign-off's functional mode does
# Scan hops are timed in this mode too, since SI keeps its checks with SE at 0.
set ::flow_free_test_controls 0
read_sdc $::env(FLOW_SDC)

# Time on the routed wires
# The ECO's extraction serves, because the threshold-voltage swaps moved no wire.
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
}

# Targets, in ps
set hold_target 10.0
set setup_reserve 60.0
set buffer_cell BUFx2_ASAP7_75t_R
set buffer_master [[ord::get_db] findMaster $buffer_cell]
if {$buffer_master eq "NULL"} {
    error "hold_eco: no master $buffer_cell"
}

proc worst {path_delay corner} {
    set slack ""
    foreach path_end [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1] {
        set value [get_property $path_end slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        error "hold_eco: no $path_delay path at the $corner corner"
    }
    return $slack
}

set setup_before [worst max slow]
set hold_before [worst min fast]
puts [format "Before the hold ECO: worst setup %.1f ps (slow), worst hold %.1f ps (fast)" $setup_before $hold_before]

# Collect the endpoints under the target
# Names are taken before any edit, since an edit rebuilds the timer's pins.
set rows {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
        -group_path_count 10000 -endpoint_path_count 1] {
    lappend rows [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
puts "Endpoints under $hold_target ps at the fast corner: [llength $rows]"

# Endpoints left as they are
# Their SI pins sit where the router could not reach them from a new net
# without a short on M2 to the scan-enable wire beside them, in 30 passes
# and with that wire routed again too. Both had 9.7 ps and 9.8 ps before.
set unreachable {
    u_drain.g_store[1].high[112]$_DFF_P_/SI
    u_drain.g_store[5].low[20]$_DFF_P_/SI
}

# Keep the endpoints whose setup allows a buffer
# The buffer feeds every input of the endpoint's cell on that net: where a shift
# register's scan hop and data path share a net (QN to both D and SI of the next
# flop), a buffer on SI alone put two nets on the cell's adjacent pins, and the
# router left shorts on M2 between them.
set targets {}
set skipped {}
set seen [dict create]
foreach row $rows {
    lassign $row pin_name slack
    if {[lsearch -exact $unreachable $pin_name] >= 0} {
        lappend skipped [format "%s (%.1f ps, unreachable)" $pin_name $slack]
        continue
    }
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "input"} {
        lappend skipped "$pin_name (not a cell input)"
        continue
    }
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set net [get_nets -of_objects $pin]
    set key "$cell_name [get_full_name $net]"
    if {[dict exists $seen $key]} {
        continue
    }
    dict set seen $key 1
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name [get_cells -of_objects $load]] eq $cell_name} {
            lappend loads [get_full_name $load]
        }
    }
    set setup ""
    foreach load $loads {
        foreach path_end [find_timing_paths -path_delay max -corner slow -to [get_pins $load]] {
            set value [get_property $path_end slack]
            if {$setup eq "" || $value < $setup} {
                set setup $value
            }
        }
    }
    if {$setup eq ""} {
        lappend skipped "$pin_name (no setup path)"
        continue
    }
    if {$setup < $setup_reserve} {
        lappend skipped [format "%s (setup %.1f ps)" $pin_name $setup]
        continue
    }
    lappend targets [list $pin_name $slack $setup $loads]
}
puts "Endpoints to buffer: [llength $targets]; left as they are: [llength $skipped]"
foreach item $skipped {
    puts "  left: $item"
}

# Insert one buffer at each endpoint, placed at its cell
set record [open $build/reports/5_4_hold_eco.txt w]
puts $record [format "# worst setup before the hold ECO: %.3f ps" $setup_before]
puts $record "# endpoint, hold slack before (ps, fast), worst setup slack of the buffered pins before (ps, slow), buffer, driven net, new net, buffered pins"
set index 0
set new_insts {}
set touched {}
foreach target $targets {
    lassign $target pin_name slack setup loads
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    set location [[$iterm getInst] getLocation]
    set x [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
    set buffer_name hold_eco_$index
    set net_name hold_eco_net_$index
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $loads] -location [list $x $y] \
        -buffer_name $buffer_name -net_name $net_name

    # Find the buffer by the endpoint's new net
    # insert_buffer appends a number to the names that it is given.
    set new_net [$iterm getNet]
    set driver [$new_net getFirstOutput]
    if {$new_net eq $net || $driver eq "NULL" || [[$driver getInst] getMaster] ne $buffer_master} {
        error "hold_eco: no buffer ahead of $pin_name"
    }
    set buffer [[$driver getInst] getName]
    lappend new_insts $buffer
    lappend touched [$net getName] [$new_net getName]

    # Route the cell's other data and scan-enable nets again too
    # The router computes every pin's access afresh, and with the scan-enable
    # wire held as it was, a new access to SI beside SE left shorts on M2 that
    # 30 passes did not clear (three of 76 endpoints).
    foreach other [[$iterm getInst] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            break
        }
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [$other isInputSignal] && [$other_net getSigType] eq "SIGNAL"
                && ![$other_net isSpecial]} {
            lappend touched [$other_net getName]
        }
    }
    puts $record [format "%s %.2f %.2f %s %s %s %s" $pin_name $slack $setup $buffer [$net getName] [$new_net getName] \
        [join [lmap load $loads {lindex [split $load /] end}] +]]
    incr index
}
close $record

# Legalize the new buffers with every other cell locked
set new_names [dict create]
foreach name $new_insts {
    dict set new_names $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach name $new_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
        error "hold_eco: buffer $name is not placed"
    }
}
puts "Placed [llength $new_insts] buffers ($buffer_cell)"

# Route the changed nets again, every other wire held
set nets {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "hold_eco: net $name is not in the design"
    }
    lappend nets $net
}
puts "Nets to route again: [llength $nets]"
if {[llength $nets] > 0} {
    held_reroute $block $nets $build/reports/5_4_hold_eco_drc.rpt
    lassign [drc_report_nets $build/reports/5_4_hold_eco_drc.rpt] violations names
    puts "Routing violations after the hold ECO: $violations"
    if {$violations > 0} {
        error "hold_eco: $violations routing violations on $names"
    }
}
save_stage 5_4_hold_eco.odb

# Time the result on fresh extraction
# The database is written first, since extraction drops the wires' patches in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_4_hold_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_4_hold_eco.spef
}
set setup_after [worst max slow]
set hold_after [worst min fast]
puts [format "After the hold ECO: worst setup %.1f ps (slow), worst hold %.1f ps (fast)" $setup_after $hold_after]
puts [format "ECO hold: %d buffers, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    [llength $new_insts] $setup_before $setup_after $hold_before $hold_after]
