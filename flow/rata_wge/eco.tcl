# Top timing and slew ECO on the routed database
#
# Extracts the routed wires, repairs slew, capacitance, setup and hold on them,
# legalizes only the new and resized cells, and routes again only the nets
# whose pins were added, resized or moved. With nothing to repair, the database
# goes on unchanged.

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/corners.tcl
open_stage_corners 5_2_detail_route.odb
file mkdir $build/reports
set block [ord::get_db_block]

# Time on the extracted wires
# ASAP7 has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
extract_and_read $build/5_3_eco_before.spef
puts "Before the ECO: routed, extracted"
report_corners

# Record each cell's place and master
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -verbose
repair_timing -setup -hold -hold_margin 10 -repair_tns 100 -verbose

# Legalize the new and resized cells only
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex $before($name) 0] eq [$inst getMaster]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again the nets of every new, resized or moved cell
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    if {[info exists before($name)] && $before($name) eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set unwired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "ECO: $changed new, resized or moved cells, $unwired nets unrouted, [dict size $touched] nets to route"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_3_congestion.rpt
if {$changed > 0} {
    detailed_route -output_drc $build/reports/5_3_route_drc.rpt -verbose 1
}
global_connect

# Count the remaining violations
set violations 0
if {[file exists $build/reports/5_3_route_drc.rpt] && $changed > 0} {
    set report [open $build/reports/5_3_route_drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match violation* $line]} {
            incr violations
        }
    }
    close $report
}
puts "Routing violations after the ECO: $violations"

# Time again
extract_and_read $build/5_3_eco_after.spef
puts "After the ECO: routed, extracted"
report_utilization
report_corners
save_stage 5_3_eco.odb
