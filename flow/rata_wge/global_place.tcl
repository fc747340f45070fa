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

# Plan the trees of the nets that fan out to the partitions
# Each net that reaches four or more partitions gets one buffer per column of
# partitions, in the strip's lowest rows straight above the column's pins. The
# buffer drives the north and south pins on M7 over the north partition, the one
# layer free over the partitions that runs north to south, and only the trunk from
# the driver to the column buffers runs east and west, in the strip. Before, these
# trees ran in the spine. Its foot at the center channel overflowed, the global
# router sent nets round the die's south edge, and repeaters put along those routes
# left bc_data[126] to u_part3 at -234.6 ps on the global routes (rata_wge_route_3).
# The column nets are held from the repairs, which would buffer them along
# the spine again. The column buffers stay free, so that the repairs may size
# them and buffer the trunk up to their inputs.
set tech_rows [$block getRows]
set part_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wge_part"} {
        set part_top [expr {max($part_top, [[$inst getBBox] yMax])}]
    }
}
set strip_rows {}
foreach row $tech_rows {
    set y [[$row getBBox] yMin]
    if {$y >= $part_top && [lsearch $strip_rows $y] < 0} {
        lappend strip_rows $y
    }
}
set strip_rows [lrange [lsort -integer $strip_rows] 0 3]
if {[llength $strip_rows] < 4} {
    error "global_place: no rows in the strip above the partitions"
}
set column_buffer [[ord::get_db] findMaster $column_buffer_cell]
if {$column_buffer eq "NULL"} {
    error "global_place: no cell $column_buffer_cell"
}
set trees 0
set column_buffers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set columns [dict create]
    set partitions 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "wge_part" || ![$iterm isInputSignal]} {
            continue
        }
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "clk"} {
            set partitions 0
            break
        }
        regexp {(\d)\D*$} [$inst getName] -> index
        dict lappend columns [expr {$index % 4}] $iterm
        incr partitions
    }
    if {$partitions < 4} {
        continue
    }
    dict for {column iterms} $columns {
        set sum 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            incr sum $x
        }
        set x [expr {$sum / [llength $iterms] - [$column_buffer getWidth] / 2}]
        set name bctree_${trees}_$column
        set buffer [odb::dbInst_create $block $column_buffer $name]
        set column_net [odb::dbNet_create $block ${name}_net]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $column_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $column_net
        $buffer setLocation $x [lindex $strip_rows [expr {$trees % 4}]]
        $buffer setPlacementStatus FIRM
        $column_net setDoNotTouch 1
        lappend column_buffers $buffer
    }
    incr trees
}
puts "Broadcast trees planned: $trees nets, [llength $column_buffers] column buffers"

# Place
# The strip and channels hold far more rows than the top's cells need, so the
# target density, not the free area, decides how tightly the logic packs.
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

foreach inst [concat $registers $column_buffers] {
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
