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
# only to sharpen the edge at a pin it drives over the slew limit or to slow a
# hold path that it launches.

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/corners.tcl
open_stage_corners 5_2_route_repair.odb
file mkdir $build/reports
set block [ord::get_db_block]
source [file dirname [info script]]/vt_swap.tcl

# Extract the routed wires, in a session that saves no database
# ASAP7 has one set of extraction rules, which serves both corners.
if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $build/5_3_eco.spef
    puts "Wrote 5_3_eco.spef"
    exit
}

# Time hold from the partitions' outputs early
# The partition's views time its clock-to-output arcs late; its early views
# (min_arcs.tcl) serve the min analysis, as in the final timing. Through the
# late views, hold from u_part1's dr_data[113] into u_drain.pair_data[113] read
# +13.7 ps at the slow corner, where flat timing read -1.5 ps (release 1.1's
# first layout, run own_checks_3); the early view read +1.9 ps.
foreach corner {slow fast} {
    read_liberty -corner $corner -min [string map [list wge_part_slow.lib wge_part_${corner}_min.lib] \
        [lsearch -inline $::platform(ADDITIONAL_LIBS) *wge_part_slow.lib]]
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
# Setup is repaired to +5 ps and hold to +10 ps, the margin that hold repair
# kept at global routing. A cell is slowed for hold only where the worst setup
# path through it keeps 25 ps after the swap's loss.
set setup_target 5.0
set hold_target 10.0
set setup_keep 25.0
# Setup: speed up the cells on each missing path, one flavour a round
speed_up $setup_target ECO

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
# The launching register is slowed too. After detailed routing the worst hold
# paths are scan hops, a flop's QN wired straight to the next flop's SI, with
# no cell between to slow (the eighth top: +1.8 ps on u_drain.side_data[229]).
# Buffers ahead of those SI pins, routed with every other wire held, left
# corner-spacing violations against the held metal (run rata_wge_hold_eco_1).
# Both corners are repaired: the top's clock tree is long, and paths from the
# partitions into the drain assembler are tightest at the slow corner.
foreach hold_corner {fast slow} {
    for {set round 1} {$round <= 12} {incr round} {
        lassign [cells_on_paths min $hold_corner $hold_target 1] endpoints names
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
        puts [format "ECO hold round %d (%s): %d endpoints under %.1f ps, %d cells slower, worst hold now %.1f ps" \
            $round $hold_corner $endpoints $hold_target $changed [worst min $hold_corner]]
        if {$changed == 0} {
            break
        }
    }
}

# Record every swap
write_swaps $build/reports/5_3_eco_swaps.txt ECO

puts "After the ECO: routed, extracted, test controls held"
puts "Partition input pins over $partition_pin_slew ps: [slow_partition_pins]"
report_corners
save_stage 5_3_eco.odb
