# Top global routing

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/corners.tcl
open_stage_corners 4_1_cts.odb
file mkdir $build/reports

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
repair_design -max_wire_length $max_wire_length -verbose
global_route -start_incremental
pad_clock_gates
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_1_congestion_design.rpt

# Repair setup and hold
# Hold is repaired with 10 ps to spare, and more into the partitions (corners.tcl).
estimate_parasitics -global_routing
set_partition_hold_margin $partition_hold_margin
repair_timing -setup -hold -hold_margin 10 -repair_tns 100 -verbose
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
repair_design -max_wire_length $max_wire_length -verbose
global_route -start_incremental
pad_clock_gates
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_1_congestion_slew.rpt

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
