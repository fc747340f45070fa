# Top global routing

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/corners.tcl
open_stage_corners 4_1_cts.odb
file mkdir $build/reports

# Open the partitions' edge bands on M5 and M6
# The floorplan closes M5 and M6 over each partition's whole outline, so that the
# grid finds no sliver of free M6 along its edges (PDN-0179). With the grid built,
# that is no longer needed: a partition's own shapes on M1 to M6 end inside the
# obstructions of its abstract, 0.864 um in from its east and west edges and
# 1.057 um from the edge across from its pins. On the fifth top, 118 of the
# router's 134 violations were wires on M5 and M6 in those bands beside the
# channels and under the strip, against the top's obstructions and not against any
# shape of a partition. Each obstruction is cut back here to the abstract's own
# obstruction on its layer; M5 keeps the 1.5 um strip on the pin side open.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set opened 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] ni {M5 M6}} {
        continue
    }
    set partition ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "wge_part"} {
            continue
        }
        set outline [$inst getBBox]
        if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]
                && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
            set partition $inst
            break
        }
    }
    if {$partition eq ""} {
        continue
    }
    # The abstract's own obstruction on this layer, in the top's coordinates
    # (R0 in the north row, MX in the south row, as the floorplan places them)
    set outline [$partition getBBox]
    set own {}
    foreach shape [[$partition getMaster] getObstructions] {
        if {[[$shape getTechLayer] getName] ne [$layer getName]} {
            continue
        }
        switch [$partition getOrient] {
            R0 {
                set own [list [expr {[$outline xMin] + [$shape xMin]}] [expr {[$outline yMin] + [$shape yMin]}] \
                    [expr {[$outline xMin] + [$shape xMax]}] [expr {[$outline yMin] + [$shape yMax]}]]
            }
            MX {
                set own [list [expr {[$outline xMin] + [$shape xMin]}] [expr {[$outline yMax] - [$shape yMax]}] \
                    [expr {[$outline xMin] + [$shape xMax]}] [expr {[$outline yMax] - [$shape yMin]}]]
            }
            default {
                error "global_route: [$partition getName] is placed [$partition getOrient]"
            }
        }
    }
    if {[llength $own] != 4} {
        error "global_route: [$partition getName] has no obstruction of its own on [$layer getName]"
    }
    lassign $own own_x0 own_y0 own_x1 own_y1
    # Keep the open pin strip: cut only the sides where the floorplan's obstruction
    # reaches the outline.
    set x0 [expr {max([$box xMin], $own_x0)}]
    set x1 [expr {min([$box xMax], $own_x1)}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$y0 == [$outline yMin]} {
        set y0 [expr {max($y0, $own_y0)}]
    }
    if {$y1 == [$outline yMax]} {
        set y1 [expr {min($y1, $own_y1)}]
    }
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    incr opened
}
if {$opened != 16} {
    error "global_route: expected 16 partition obstructions on M5 and M6, cut back $opened"
}
puts "Partition edge bands opened on M5 and M6: $opened obstructions cut back"

# Route
# Above the partitions only M7 is free, so horizontal nets keep to the spine,
# the north strip and the core margin.
set_global_routing_layer_adjustment $platform(MIN_ROUTING_LAYER)-$routing_top_layer $routing_adjustment

# Open M7 over the partitions to the global router
# The global router gives its top layer the macro obstructions of the layer below, so
# with M7 on top it found no track over any partition, although a partition
# obstructs only M1 to M6. With M8 in its range under an obstruction over the whole
# die, M7 keeps its tracks there (1.62 to 1.98 million track edges before derating),
# and the first pass over the first top's tree database overflowed by 9,145 in place of
# 14,016. M8 carries no signal: nothing can route under the obstruction, detailed
# routing stops at M7, and the obstruction is removed before the database is saved.
set block [ord::get_db_block]
set die [$block getDieArea]
set m8_obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set_routing_layers -signal $platform(MIN_ROUTING_LAYER)-M8
pin_access
# Overflow left after the iterations is reported, and detailed routing meets it as violations.
global_route -congestion_iterations 30 -allow_congestion -resistance_aware \
    -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Release the broadcast column nets that the router sent round
# Global placement holds each column net (a column buffer to its partition pins)
# from the repairs, for a straight M7 route over the north partition. The router
# sends most of them round through a channel and along the spine on M2 instead: on
# the fourth top, 543 of 580 went round, also with every M7 strap over the partitions
# taken out (541), and 473 when routed alone, so they contend at their ends, not on
# M7. Unrepaired, the longest such net brought a 766 ps edge to its partition pin,
# where a partition's timing view sets no slew limit. A net whose route is over 1.5
# times its pins' span is released here, so that the repair below buffers it.
set released 0
set held 0
foreach net [$block getNets] {
    if {![string match bctree_*_net [$net getName]] || ![$net isDoNotTouch]} {
        continue
    }
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length == 0 || $length > 1.5 * $span} {
        $net setDoNotTouch 0
        incr released
    } else {
        incr held
    }
}
puts "Broadcast column nets: $held held on their routes, $released released to the repairs"

# Time on the routes
estimate_parasitics -global_routing
report_corners

# Repair slew and capacitance
# Slew is repaired to 62% of the limit: the estimate on global routes reads long
# nets' edges short of what extraction gives. On the seventh top, sign-off's
# fast-corner slews were up to 1.49 times this stage's estimate of the same pins
# (net7495, 112 loads: 226 ps here, 336 ps at sign-off against 320), and every pin
# over 280 ps at sign-off read at least 200 ps here. A margin of 38% (198 ps)
# covers them; on that top's routes it would have repaired about 40 nets.
set slew_margin 38
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -verbose
global_route -start_incremental
pad_clock_gates
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_1_congestion_design.rpt

# Repair setup and hold
# Hold is repaired with 10 ps to spare, and more into the partitions (corners.tcl).
# Setup too keeps 10 ps: the fifth top ended this stage at +0.9 ps and read -6.5 ps
# after detailed routing, on bc_data[26] into u_part2 and u_part6.
estimate_parasitics -global_routing
set_partition_hold_margin $partition_hold_margin
repair_timing -setup -hold -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose
set_partition_hold_margin 0
global_route -start_incremental
pad_clock_gates
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_1_congestion_timing.rpt

# Repair slew again on the final routes
# The incremental routes after each repair move nets. The first top's stage ended
# with 25 pins over the slew limit, up to 960 ps at the inputs of repeaters that the
# first repair had placed, on nets that then detoured round the foot of the center
# channel.
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -verbose
global_route -start_incremental
pad_clock_gates
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_1_congestion_slew.rpt

# Repair slew once more if the last routes left any
# On the fifth top the incremental routes after the second repair sent the input
# of the repeater wire8256 round a 547 um detour (1,038 ps at its pin).
estimate_parasitics -global_routing
# (input pins over the margin, not only over the limit, taken as the cells'
# max_transition of 320 ps at both corners)
set slew_violations 0
set slew_target [expr {(1 - $slew_margin / 100.0) * 320}]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_target} {
        incr slew_violations
    }
}
puts "Pins over the slew margin after the second repair: $slew_violations"
if {$slew_violations > 0} {
    repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -verbose
    global_route -start_incremental
    pad_clock_gates
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $build/reports/5_1_congestion_slew3.rpt
}

# Report on the routes
report_utilization
estimate_parasitics -global_routing
report_clock_skew -setup
report_clock_skew -hold
report_corners

# Repair antennas
# After this repair, on routes with overflow left, the estimate found no global routes
# (EST-0005) and stopped the stage, so the report comes first.
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $build/reports/5_1_antennas.rpt
global_connect
odb::dbObstruction_destroy $m8_obstruction
set_routing_layers -signal $platform(MIN_ROUTING_LAYER)-$routing_top_layer
save_stage 5_1_global_route.odb
