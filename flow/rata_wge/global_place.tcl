# Top global placement

source [file dirname [info script]]/../scripts/session.tcl
open_stage 3_1_scan.odb

# Spread tie cells
foreach tie [list $platform(TIEHI_CELL_AND_PORT) $platform(TIELO_CELL_AND_PORT)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# Free the held test ports
# buffer_ports and repair_design skip a net under case analysis, but
# test_mode and scan_in are held only for timing and still cross the die.
unset_case_analysis [get_ports {test_mode scan_in[*]}]

# Drop synthesis buffers and buffer the ports
remove_buffers
buffer_ports

# Hold the broadcast registers at the mouth of the center channel
# Their outputs run down to the spine and along it to every partition. Placed by wire
# length alone, they sat in the strip straight above a partition, where the router has
# no vertical track. Held at the west channel, they missed setup at the far partitions
# by up to 516 ps once routed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_broadcast\.bc_(data|dinv|head|hinv|valid)} [$inst getName]]} {
        lappend registers $inst
    }
}
lassign $broadcast_origin left bottom
set columns 12
set index 0
foreach inst $registers {
    set x [expr {round(($left + ($index % $columns) * 2.0) * $dbu)}]
    set y [expr {round(($bottom + ($index / $columns) * 0.54) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
}
puts "Broadcast registers held: $index"

# Place
# The strip and channels hold far more rows than the top's cells need, so the
# target density, not the free area, decides how tightly the logic packs.
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

foreach inst $registers {
    $inst setPlacementStatus PLACED
}

# Repair slew, capacitance and fanout
# Long nets get a repeater every 100 um. On M2 a 560 um net along the spine takes about 1 ns,
# and the global router may well put it there.
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {test_mode scan_in[*]}]

report_utilization
report_worst_slack -max
report_tns
save_stage 3_2_global_place.odb
