# Partition floorplan

source [file dirname [info script]]/../scripts/session.tcl
open_netlist $build/1_synth.v wge_part

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge drive flavour]} {
        set twin [$db findMaster SDF${edge}x${drive}_$flavour]
        set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
}
puts [format "Netlist: cells %.1f um2, scan swap adds %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]

# Size the core
# The scan netlist's cell area grew by 6.2% to the routed partition (tree, hold and repair
# buffers), so the core is sized for 7%.
set routing_growth 1.07
set tap_master [$db findMaster $platform(TAP_CELL_NAME)]
set row_height [expr {[$tap_master getHeight] / double($dbu)}]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set row_pair [expr {2 * $row_height}]
set x_grid 0.432
set margin_x [expr {2 * $x_grid}]
set margin_y [expr {2 * $row_pair}]
# The top's north strip is 90.45 um deep, because the residue SRAM stays unrotated. Its two
# rows of four partitions reach 2:1 only if every partition's die is 42.8 um wider than tall.
set die_excess 42.8
set width_excess [expr {$die_excess - 2 * $margin_x + 2 * $margin_y}]
set final_cells [expr {($cell_area + $scan_growth) * $routing_growth}]
set tap_estimate 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($final_cells + $tap_estimate + $macro_area) / ($final_utilization / 100.0)}]
    set core_height [expr {(sqrt($width_excess * $width_excess + 4.0 * $core_area) - $width_excess) / 2.0}]
    set core_width [expr {$core_height + $width_excess}]
    # Endcaps at both ends of every row and a tap every 25 um
    set tap_estimate [expr {$core_height / $row_height * (2 + ceil($core_width / 25.0)) * $tap_area}]
}

# Check the bank columns fit
set bank_master [$db findMaster fakeregfile_128x64]
set x_master [$db findMaster fakeregfile_64x64]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set macro_width [expr {[$bank_master getWidth] / double($dbu)}]
set stack_height [expr {2 * $bank_height + 4 * $macro_halo}]
if {$core_height < $stack_height} {
    error [format "core height %.3f um is below the bank stack's %.3f um" $core_height $stack_height]
}

# Round the outline
# Heights are whole row pairs, so the power rails match in the top's mirrored copies. Widths
# are multiples of 0.432 um, which is on the site, M3 and M5 grids.
set core_height [expr {ceil($core_height / $row_pair) * $row_pair}]
set core_width [expr {ceil($core_width / $x_grid) * $x_grid}]
# Hold the outline frozen
# A clean build resynthesizes, and a netlist a few cells smaller gave a core 0.432 um
# narrower, which would move every partition and channel of the top.
lassign $frozen_core frozen_width frozen_height
puts [format "Estimated core %.3f x %.3f um, frozen core %.3f x %.3f um" \
    $core_width $core_height $frozen_width $frozen_height]
if {$core_width * $core_height > $frozen_width * $frozen_height} {
    error "floorplan: the netlist needs a larger core than the frozen outline"
}
set core_width $frozen_width
set core_height $frozen_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Outline: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (%.1f um2), planned final utilization %.1f%%" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height \
    [expr {$core_width * $core_height}] $final_utilization]

initialize_floorplan -site $platform(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform(MAKE_TRACKS)

# Find the macros
proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set banks [macros_of $block fakeregfile_128x64]
set x_buffers [macros_of $block fakeregfile_64x64]
if {[llength $banks] != 4 || [llength $x_buffers] != 2} {
    error "expected 4 banks and 2 X buffers, found [llength $banks] and [llength $x_buffers]"
}

# Put the X buffer of tokens 0 to 7 (u_low) west, beside the broadcast's low half
set x_low [lsearch -all -inline $x_buffers *u_low*]
set x_high [lsearch -all -inline $x_buffers *u_high*]
if {[llength $x_low] != 1 || [llength $x_high] != 1} {
    error "can't tell the X buffers apart: $x_buffers"
}

# Place the macros
# The banks stand in two facing columns against the west and east core edges, and each X
# buffer beside its column at the south (spine) edge, near the broadcast pins. Every macro's
# pins are on its west edge in R0, so the west side is mirrored (MY) to face the lanes in the
# middle. The lower bank's pins behind an X buffer leave through the channel between them.
set bank_channel 12.0
set x_width [expr {[$x_master getWidth] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set x_low_left [expr {$core_left + $macro_width + $bank_channel}]
set x_high_left [expr {$core_right - $macro_width - $bank_channel - $x_width}]

# Line the X buffers up with the core straps
# The core grid's M5 straps stop at a macro's halo. With the X buffers on the site grid, the
# rows between the west buffer's pins and the next strap pair were 2 um from any strap and
# made the partition's worst IR drop (0.47% at 0.2 activity). Each X buffer is moved to the
# nearest place where its pin-side halo ends 0.1 um short of a strap pair.
set strap_clearance 0.1
set strap_first [expr {$core_left + $strap_offset - $strap_width / 2.0}]
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
set halo_east [expr {$x_low_left + $x_width + $macro_halo + $strap_clearance}]
set strap_index [expr {round(($halo_east - $strap_first) / $strap_pitch)}]
set x_low_left [expr {$strap_first + $strap_index * $strap_pitch - $strap_clearance - $macro_halo - $x_width}]
set halo_west [expr {$x_high_left - $macro_halo - $strap_clearance}]
set strap_index [expr {round(($halo_west - $strap_pair - $strap_first) / $strap_pitch)}]
set x_high_left [expr {$strap_first + $strap_index * $strap_pitch + $strap_pair + $strap_clearance + $macro_halo}]
puts [format "X buffers at x = %.3f and %.3f um" $x_low_left $x_high_left]

set halo [expr {round($macro_halo * $dbu)}]
set bank_pitch [expr {$bank_height + 2 * $macro_halo}]
set placements [list \
    [list [lindex $banks 0] $core_left $core_bottom MY] \
    [list [lindex $banks 1] $core_left [expr {$core_bottom + $bank_pitch}] MY] \
    [list [lindex $banks 2] [expr {$core_right - $macro_width}] $core_bottom R0] \
    [list [lindex $banks 3] [expr {$core_right - $macro_width}] [expr {$core_bottom + $bank_pitch}] R0] \
    [list $x_low $x_low_left $core_bottom MY] \
    [list $x_high $x_high_left $core_bottom R0]]
foreach placement $placements {
    lassign $placement name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    odb::dbBox_create [$block findInst $name] $halo $halo $halo $halo
}

# Place the pins
# Every pin is on the south edge, between the X buffers. The broadcast's low half feeds
# the west X buffer and its high half the east one, so the order follows that split, with
# the header, controls, clock and drain in the middle.
proc bus {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
set pins [concat \
    [bus bc_data 0 31] {bc_dinv[0]} [bus bc_data 32 63] {bc_dinv[1]} \
    [bus bc_head 0 7] bc_hinv bc_valid cr_x cr_dy \
    [bus part_id 0 2] rst_n clk test_mode scan_en [bus scan_in 0 1] [bus scan_out 0 1] \
    dr_pull dr_rdy dr_valid [bus dr_data 0 127] \
    [bus bc_data 64 95] {bc_dinv[2]} [bus bc_data 96 127] {bc_dinv[3]}]
if {[llength $pins] != [llength [$block getBTerms]]} {
    error "pin list has [llength $pins] pins, the netlist [llength [$block getBTerms]]"
}
set track_pitch 0.048
set track_offset 0.012
set span_left [expr {$x_low_left + $x_width + $macro_halo}]
set span_right [expr {$x_high_left - $macro_halo}]
set pin_pitch [expr {floor(($span_right - $span_left) / [llength $pins] / $track_pitch) * $track_pitch}]
set pin_pitch [expr {min($pin_pitch, 8 * $track_pitch)}]
set x [expr {($span_left + $span_right - ([llength $pins] - 1) * $pin_pitch) / 2.0}]
set x [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
puts [format "Pins: %d at %.3f um pitch from x = %.3f um" [llength $pins] $pin_pitch $x]
foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x 0.25] -pin_size {0.024 0.5} \
        -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

report_utilization
save_stage 2_1_floorplan.odb
