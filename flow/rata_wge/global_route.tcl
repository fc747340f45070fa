# Top global routing

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/corners.tcl
open_stage_corners 4_1_cts.odb
file mkdir $build/reports

# Route
# Above the partitions only M7 is free, so horizontal nets keep to the spine,
# the north strip and the core margin.
set_global_routing_layer_adjustment $platform(MIN_ROUTING_LAYER)-$routing_top_layer $routing_adjustment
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
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 10 -repair_tns 100 -verbose
global_route -start_incremental
pad_clock_gates
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_1_congestion_timing.rpt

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
save_stage 5_1_global_route.odb
