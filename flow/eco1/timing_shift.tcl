# ECO 1 hold repair in scan shift mode: threshold-voltage swaps only
#
# In shift mode the reset and test inputs reach the registers through the ECO's own
# copy of the reset bypass, with the inputs timed from the mean clock arrival. Sign-off
# found 0.4 ps of hold missing at FF from rst_n to u_core_regs.padding[27]/D, a path
# that the functional session does not time. This pass slows the ECO's cells on the
# shift-mode hold paths under the target, but only cells whose functional setup slack
# (recorded by the functional pass) keeps 25 ps.

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/../rata_wge/corners.tcl
open_stage_corners 5_3_eco1_timing.odb
set block [ord::get_db_block]
source [file dirname [info script]]/../rata_wge/vt_swap.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
}

# The ECO's cells and their functional setup slack
set setup_through [dict create]
set handle [open $build/reports/5_3_eco1_setup_through.txt]
foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
        lassign [split $line " "] name slack
        dict set setup_through $name $slack
    }
}
close $handle

set hold_target 10.0
set setup_keep 25.0
puts "Before the shift-mode hold pass: worst hold [format %.1f [worst min fast]] ps"
for {set round 1} {$round <= 12} {incr round} {
    lassign [cells_on_paths min fast $hold_target] endpoints names
    if {$endpoints == 0} {
        break
    }
    set changed 0
    foreach name $names {
        if {![dict exists $setup_through $name] || [dict get $setup_through $name] < $setup_keep} {
            continue
        }
        set inst [$block findInst $name]
        set index [lsearch $flavours [flavour_of [$inst getMaster]]]
        if {$index <= 0} {
            continue
        }
        set slower [twin [$inst getMaster] [lindex $flavours [expr {$index - 1}]]]
        if {$slower ne ""} {
            swap $inst $slower
            incr changed
        }
    }
    puts [format "ECO1 shift hold round %d: %d endpoints under %.1f ps, %d cells slower, worst hold now %.1f ps" \
        $round $endpoints $hold_target $changed [worst min fast]]
    if {$changed == 0} {
        break
    }
}
write_swaps $build/reports/5_3_eco1_shift_swaps.txt ECO1-shift
save_stage 5_3_eco.odb
