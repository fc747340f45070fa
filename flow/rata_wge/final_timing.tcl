# Top timing on the routed layout

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/corners.tcl
open_stage_corners 6_final.odb

# Time hold from the partitions' outputs early
# The partition's views time its clock-to-output arcs late; its early views
# (min_arcs.tcl) serve the min analysis. They are read before any timing.
foreach corner {slow fast} {
    read_liberty -corner $corner -min [string map [list wge_part_slow.lib wge_part_${corner}_min.lib] \
        [lsearch -inline $::platform(ADDITIONAL_LIBS) *wge_part_slow.lib]]
}

# Extract parasitics
# ASAP7 has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}

# Write the report
file mkdir $build/reports
sta::redirect_file_begin $build/reports/6_final_timing.rpt
puts "Routed, extracted parasitics, propagated clocks, slow and fast corners, the partitions' early views for hold"
set square [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[[[ord::get_db_block] getCoreArea] area] / $square}]
puts [format "Cells: %d, %.1f um2 without fill and taps, taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cells $cell_area $tap_area $macro_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
report_corners
report_clock_skew -setup
report_clock_skew -hold
foreach corner {slow fast} {
    puts "\nCorner $corner, setup"
    report_checks -path_delay max -scenes $corner -group_path_count 3 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    puts "\nCorner $corner, hold"
    report_checks -path_delay min -scenes $corner -group_path_count 3 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end
