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
