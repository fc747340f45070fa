# Top floorplan

source [file dirname [info script]]/../scripts/session.tcl
open_netlist $build/1_synth.v rata_wge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $platform(PLACE_SITE)]] ne "NULL"} {
        break
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Find the partitions and SRAMs
set partitions {}
set residue_sram ""
set segment_sram ""
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        wge_part { lappend partitions $inst }
        fakeram_256x128 { set residue_sram $inst }
        fakeram7_64x28 { set segment_sram $inst }
    }
}
if {[llength $partitions] != 8 || $residue_sram eq "" || $segment_sram eq ""} {
    error "floorplan: expected 8 wge_part, one fakeram_256x128 and one fakeram7_64x28"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set residue_master [$residue_sram getMaster]
set segment_master [$segment_sram getMaster]
puts "floorplan: wge_part is $part_width x $part_height um"

# Size the outline
set margin [expr {$margin_rows * $row_height}]
set channel [expr {$channel_rows * $row_height}]
set strip [expr {$strip_rows * $row_height}]
if {$strip < [microns [$residue_master getHeight]] + 2 * $macro_halo} {
    error "floorplan: the north strip does not hold the residue SRAM"
}
set core_width [expr {4 * $part_width + 3 * $channel}]
set core_height [expr {2 * $part_height + $channel + $strip}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $platform(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform(MAKE_TRACKS)
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height]

# Place the partitions
# North row R0 and south row MX, so every partition pin faces the spine.
# place_macro puts each copy's pins on their tracks.
set north_y [expr {$margin + $part_height + $channel}]
set by_index {}
foreach inst $partitions {
    if {![regexp {(\d)\D*$} [$inst getName] -> index]} {
        error "floorplan: no partition index in [$inst getName]"
    }
    dict set by_index $index $inst
    set x [expr {$margin + ($index % 4) * ($part_width + $channel)}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

# Find the west end of the scratchpad pins
set die_center [expr {$die_width / 2.0}]
set field_west $die_center
set order [open [file dirname [info script]]/pin_order.txt]
while {[gets $order line] >= 0} {
    if {[lindex $line 0] eq "north"} {
        set field_west [expr {min($field_west, $die_center + [lindex $line 3])}]
    }
}
close $order

# Place the SRAMs
# Both face east (MY), toward the descriptor and compactor logic under the
# scratchpad pins. The residue SRAM's pin edge stands 4 um west of the pin
# field, and the segment table sits west of it with a 6 um gap for its pins.
# The tops are rounded down to the 0.048 um grid that place_macro snaps to,
# so the SRAMs stay inside the core.
set top_edge [expr {$margin + $core_height}]
set grid 0.048
set residue_x [expr {$field_west - 4.0 - [microns [$residue_master getWidth]]}]
set residue_x [expr {round($residue_x / $site_width) * $site_width}]
set residue_y [expr {floor(($top_edge - [microns [$residue_master getHeight]]) / $grid) * $grid}]
place_macro -macro_name [$residue_sram getName] -location [list $residue_x $residue_y] -orientation MY
$residue_sram setPlacementStatus FIRM
set segment_x [expr {$residue_x - 6.0 - [microns [$segment_master getWidth]]}]
set segment_x [expr {round($segment_x / $site_width) * $site_width}]
set segment_y [expr {floor(($top_edge - [microns [$segment_master getHeight]]) / $grid) * $grid}]
place_macro -macro_name [$segment_sram getName] -location [list $segment_x $segment_y] -orientation MY
$segment_sram setPlacementStatus FIRM

# Check channels and aspect
set failed 0
foreach first {0 4} {
    for {set column 1} {$column < 4} {incr column} {
        set west [expr {$first + $column - 1}]
        set east [expr {$first + $column}]
        set gap [microns [expr {[[[dict get $by_index $east] getBBox] xMin] - [[[dict get $by_index $west] getBBox] xMax]}]]
        puts [format "floorplan: channel u_part%d to u_part%d %.3f um" $west $east $gap]
        if {$gap < 0 || $gap > 12.0} {
            set failed 1
        }
    }
}
for {set column 0} {$column < 4} {incr column} {
    set south [expr {$column + 4}]
    set gap [microns [expr {[[[dict get $by_index $column] getBBox] yMin] - [[[dict get $by_index $south] getBBox] yMax]}]]
    puts [format "floorplan: spine u_part%d to u_part%d %.3f um" $south $column $gap]
    if {$gap < 0 || $gap > 12.0} {
        set failed 1
    }
}
set aspect [expr {$die_width / $die_height}]
puts [format "floorplan: aspect %.4f" $aspect]
if {abs($aspect - 2.0) > 0.1} {
    set failed 1
}
# Reject turned macros, which a FinFET process cannot build
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 R180 MX MY}} {
        puts "floorplan: [$inst getName] is placed [$inst getOrient]"
        set failed 1
    }
}
if {$failed} {
    error "floorplan: a channel is over 12 um, the outline is not about 2:1, or a macro is turned"
}

# Keep cells off the partitions
foreach inst $partitions {
    set box [$inst getBBox]
    create_blockage -region [list [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}

# Close the partitions' edges on M5 and M6
# A partition's abstract obstructs only its core, so the top's grid found
# slivers of free M6 along the partitions' edges and could not supply them
# (PDN-0179). M6 is closed over the whole outline. M5 stays open in a strip
# of 1.5 um on the pin side, where the router reaches the pins. M1 to M4 stay
# open in the band between a partition's die and core edges: closed there, they
# left fewer tracks at the channels' edges, and the router's violations after ten
# passes rose from 216 to 291, 205 of them against these obstructions
# (rata_wge_route_3).
set tech [ord::get_db_tech]
set pin_side [expr {round(1.5 * $dbu)}]
foreach inst $partitions {
    set box [$inst getBBox]
    odb::dbObstruction_create $block [$tech findLayer M6] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {[$inst getOrient] eq "R0"} {
        odb::dbObstruction_create $block [$tech findLayer M5] \
            [$box xMin] [expr {[$box yMin] + $pin_side}] [$box xMax] [$box yMax]
    } else {
        odb::dbObstruction_create $block [$tech findLayer M5] \
            [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $pin_side}]
    }
}

# Insert taps and cut rows at the macros
tapcell -distance $tap_distance -tapcell_master $platform(TAP_CELL_NAME) \
    -endcap_master $platform(TAP_CELL_NAME) -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_1_floorplan.odb
