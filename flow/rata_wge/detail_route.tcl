# Top detailed routing

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/corners.tcl
open_stage_corners 5_1_global_route.odb
file mkdir $build/reports

# Route
# The router stops after 30 passes. On the first routed top it was down to one
# violation by about the 25th, and spent the 39 passes after it, some of them
# over 20 minutes on one thread, without clearing it. The layers are those of
# set_routing_layers in open_stage_corners, M2 to M7.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter 30 \
    -output_maze $build/reports/5_2_maze.log -drc_report_iter_step 5 -verbose 1

# Check antennas
# The ASAP7 technology LEF has no antenna rules, so the check is expected to be empty.
set antenna_nets [check_antennas -report_file $build/reports/5_2_antennas.rpt]
if {$antenna_nets} {
    repair_antennas
    detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
    check_antennas -report_file $build/reports/5_2_antennas.rpt
}

# Count the remaining violations
set violations 0
set report [open $build/reports/5_2_route_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match violation* $line]} {
        incr violations
    }
}
close $report
puts "Routing violations: $violations"

save_stage 5_2_detail_route.odb
