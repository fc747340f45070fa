# Top scan insertion

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/../scripts/scan.tcl
open_stage 2_3_pdn.odb

# Walk flops in vertical bands, up one band and down the next, from the end nearest x
proc band_walk {group band_width start_x} {
    set group [lsort -real -index 1 $group]
    set west [lindex $group 0 1]
    set east [lindex $group end 1]
    set bands [expr {max(2, 2 * round(($east - $west) / $band_width / 2.0))}]
    set width [expr {max(($east - $west) / $bands, 1e-3)}]
    set from_east [expr {abs($start_x - $east) < abs($start_x - $west)}]
    set walk {}
    for {set b 0} {$b < $bands} {incr b} {
        set band [expr {$from_east ? $bands - 1 - $b : $b}]
        set members {}
        foreach flop $group {
            if {min($bands - 1, int(([lindex $flop 1] - $west) / $width)) == $band} {
                lappend members $flop
            }
        }
        set members [lsort -real -index 2 $members]
        if {$b % 2} {
            set members [lreverse $members]
        }
        lappend walk {*}$members
    }
    return $walk
}

# Stitch one chain through the north strip first, then through the spine and channels
# Walked in bands across the whole core, the chain hopped between the strip and the
# spine in every band, and each hop was a net over a partition, where the router has
# no vertical track. It now crosses once.
proc scan_stitch_strip_first {flops chain scan_enable band_width strip_y order_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $chain scan_in scan_out
    set strip {}
    set rest {}
    foreach name $flops {
        set box [[$block findInst $name] getBBox]
        set flop [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        if {[lindex $flop 2] >= $strip_y} {
            lappend strip $flop
        } else {
            lappend rest $flop
        }
    }

    # Order the strip from scan_in, then the rest from where the strip ends
    set in_box [[$block findBTerm $scan_in] getBBox]
    set walk {}
    if {[llength $strip]} {
        set walk [band_walk $strip $band_width [expr {[$in_box xCenter] / double($dbu)}]]
    }
    if {[llength $rest]} {
        set start_x [expr {[llength $walk] ? [lindex $walk end 1] : [$in_box xCenter] / double($dbu)}]
        lappend walk {*}[band_walk $rest $band_width $start_x]
    }

    # Connect scan_in, the flops and scan_out
    set enable_net [scan_port_net $block $scan_enable]
    set previous [scan_port_net $block $scan_in]
    set order [open $order_file w]
    foreach flop $walk {
        set inst [$block findInst [lindex $flop 0]]
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable_net
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[lindex $flop 0]_scan_q"]
            $output connect $previous
        }
        puts $order "0 [lindex $flop 0]"
    }
    close $order
    scan_drive_output $block $scan_out $previous
    puts "Scan chain: $scan_in -> [llength $strip] flip-flops in the strip, [llength $rest] below -> $scan_out"
}

# Swap the flops on each clock
set swapped {}
dict for {clock chains} $scan_chains {
    dict set swapped $clock [scan_swap $clock $scan_unscanned]
}

# Place roughly for stitching
global_placement -density $place_density -overflow 0.2

# Stitch one chain on each clock
# Synchronizer flops are unscanned, so no chain can end on a synchronizer's first stage.
file mkdir $build/reports
set part_box [[[ord::get_db_block] findInst u_part0] getBBox]
set strip_y [expr {[$part_box yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
dict for {clock chains} $scan_chains {
    scan_stitch_strip_first [dict get $swapped $clock] [lindex $chains 0] scan_en 10.0 $strip_y \
        $build/reports/3_1_scan_chain_$clock.txt
}

report_utilization
save_stage 3_1_scan.odb
