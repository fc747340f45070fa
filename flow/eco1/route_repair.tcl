# ECO 1 routing repair: reroute the nets of the router's last violations, all else held
#
# The held metal leaves the router fewer ways round than a full run, and the first
# routing of the ECO kept one violation from its fourth pass to its last. Each pass
# here reroutes only the nets that the previous report names, both sides of each
# violation, with every other wire held.

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/../rata_wge/corners.tcl
source [file dirname [info script]]/../scripts/drc_report.tcl
source [file dirname [info script]]/../scripts/held_reroute.tcl
open_stage_corners 5_3_eco1_route.odb
set block [ord::get_db_block]

set report $build/reports/5_3_eco1_route_drc.rpt
for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [drc_report_nets $report] violations names
    puts "Pass $pass: $violations violations on [llength $names] nets: $names"
    if {$violations == 0} {
        break
    }
    set targets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco1: net $name of the violation report is not in the design"
        }
        if {![$net isSpecial]} {
            lappend targets $net
        }
    }
    set report $build/reports/5_3_eco1_repair_$pass.rpt
    held_reroute $block $targets $report
}
lassign [drc_report_nets $report] violations names
puts "Routing violations after repair: $violations"
if {$violations} {
    error "eco1: routing repair left $violations violations on [join $names { }]"
}
save_stage 5_2_route_repair.odb
