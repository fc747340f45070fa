# Partition global routing

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/corners.tcl
open_stage_corners 4_1_cts.odb
file mkdir $build/reports

# Route
set_global_routing_layer_adjustment $platform(MIN_ROUTING_LAYER)-$routing_top_layer 0.25
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Time on the routes
estimate_parasitics -global_routing
report_corners

# Repair slew and capacitance
# The margin holds slew 15% under the limit on the global routes: the clean build at the
# frozen outline repaired to the limit here and read 333.8 ps against 320 ps on 27
# scan-enable pins once routed and extracted.
repair_design -slew_margin 15 -verbose
global_route -start_incremental
pad_clock_gates
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

# Repair setup and hold
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 10 -repair_tns 100 -verbose
global_route -start_incremental
pad_clock_gates
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt

# Repair antennas
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $build/reports/5_1_antennas.rpt
global_connect

report_utilization
estimate_parasitics -global_routing
report_corners
save_stage 5_1_global_route.odb
