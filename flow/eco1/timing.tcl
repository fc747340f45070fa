# ECO 1 timing repair on the extracted routes: threshold-voltage swaps only
#
# The same swaps as the top's own timing ECO (flow/rata_wge/eco.tcl), to the same
# targets, on the ECO's routed database and its extracted wires (5_3_eco.spef, from
# that script's extraction session). A swap moves no wire.
#
# The top's script stays as released. Its start_register takes every cell on a port's
# net for the cell that launches a path, which stops the hold step once a path from a
# port is under the hold target; ECO 1's APB decode has such paths from apb_paddr and
# apb_pwrite. The procedure is replaced here with one that returns no register for a
# port.
#
# Only the ECO's own cells are swapped: the new cells and the registers whose next
# state it changed. Every other released cell keeps its flavour; where a released
# path lost margin (released nets rerouted round the new cells), the figure is reported.

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/../rata_wge/corners.tcl
open_stage_corners 5_2_route_repair.odb
file mkdir $build/reports
set block [ord::get_db_block]
source [file dirname [info script]]/../rata_wge/vt_swap.tcl

# Released cells, which the swaps leave alone, but for the changed registers
package require json
set released_cells [dict create]
set handle [open $build/reports/eco1_start_cells.txt]
foreach name [split [read $handle] "\n"] {
    dict set released_cells $name 1
}
close $handle
set handle [open $build/cones.json]
foreach entry [dict get [json::json2dict [read $handle]] changed] {
    dict unset released_cells [string map {[ \\[ ] \\]} [dict get $entry cell]]
}
close $handle
rename swap released_swap
proc swap {inst master} {
    if {[dict exists $::released_cells [$inst getName]]} {
        return 0
    }
    released_swap $inst $master
    return 1
}

proc start_register {path_end} {
    set pin [get_property $path_end startpoint]
    if {[$pin is_top_level_port]} {
        return ""
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} {
        return ""
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
        return ""
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [flavour_of $master] eq "" || ![regexp {^(A?S?DFF|SDF)} [$master getName]]} {
        return ""
    }
    return $inst
}

# Time as sign-off's functional mode, on the extracted wires
set ::flow_free_test_controls 0
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
}
puts "Before the timing repair: routed, extracted, test controls held"
report_corners

# Targets, in ps, as the top's own timing ECO
set setup_target 5.0
set hold_target 10.0
set setup_keep 25.0

# Setup
speed_up $setup_target ECO1

# Slew: a faster flavour of each driver of a pin over the limit
for {set round 1} {$round <= 4} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] \
                -filter "direction == output"] {
            lappend drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
        }
    }
    set changed 0
    foreach name [lsort -unique $drivers] {
        set inst [$block findInst $name]
        set index [lsearch $flavours [flavour_of [$inst getMaster]]]
        if {$index < 0 || $index == [llength $flavours] - 1} {
            continue
        }
        set faster [twin [$inst getMaster] [lindex $flavours [expr {$index + 1}]]]
        if {$faster ne "" && [swap $inst $faster]} {
            incr changed
        }
    }
    puts "ECO1 slew round $round: [llength [lsort -unique $drivers]] drivers of pins over the limit, $changed faster"
    if {$changed == 0} {
        break
    }
}

# Hold: slow down the cells on each missing path where setup keeps its margin
for {set round 1} {$round <= 12} {incr round} {
    lassign [cells_on_paths min fast $hold_target 1] endpoints names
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
        if {![swap $inst $slower]} {
            continue
        }
        set through [find_timing_paths -path_delay max -corner slow \
            -through [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
        if {[llength $through] && [get_property [lindex $through 0] slack] < $setup_keep} {
            $inst swapMaster $before
            continue
        }
        incr changed
    }
    puts [format "ECO1 hold round %d: %d endpoints under %.1f ps, %d cells slower, worst hold now %.1f ps" \
        $round $endpoints $hold_target $changed [worst min fast]]
    if {$changed == 0} {
        break
    }
}

write_swaps $build/reports/5_3_eco1_swaps.txt ECO1
puts "After the timing repair: routed, extracted, test controls held"
report_corners

# Record the functional setup slack through each of the ECO's cells, for the shift-mode
# hold pass, which cannot see it
set handle [open $build/reports/5_3_eco1_setup_through.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released_cells $name] || [flavour_of [$inst getMaster]] eq ""} {
        continue
    }
    set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    set slack 1e9
    if {[llength $outputs]} {
        set through [find_timing_paths -path_delay max -corner slow -through $outputs]
        if {[llength $through]} {
            set slack [get_property [lindex $through 0] slack]
        }
    }
    puts $handle "$name $slack"
}
close $handle
save_stage 5_3_eco1_timing.odb
