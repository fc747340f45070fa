# Setup recovery after the hold ECO: threshold-voltage swaps only
#
# The hold ECO routes its nets again, and the new wires cost the worst setup
# path 0.6 ps (7.5 to 6.9 ps, u_compactor.dy_count[3] to a_data[17]) in
# shifts of 0.1 to 0.3 ps along it. This stage speeds up the cells
# on every path under the setup slack that the hold ECO started from, as the
# ECO before it does, so that the hold repair costs no setup. It moves no
# wire, so the hold ECO's extraction serves.

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/corners.tcl
open_stage_corners 5_4_hold_eco.odb
set block [ord::get_db_block]
source [file dirname [info script]]/vt_swap.tcl

# Time hold from the partitions' outputs early, as final timing does
foreach corner {slow fast} {
    read_liberty -corner $corner -min [string map [list wge_part_slow.lib wge_part_${corner}_min.lib] \
        [lsearch -inline $::platform(ADDITIONAL_LIBS) *wge_part_slow.lib]]
}

# Hold the test controls, as sign-off's functional mode does
set ::flow_free_test_controls 0
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_4_hold_eco.spef
}

# Read the setup slack that the hold ECO started from
set record [open $build/reports/5_4_hold_eco.txt]
set setup_target ""
while {[gets $record line] >= 0} {
    if {[regexp {^# worst setup before the hold ECO: ([-0-9.]+) ps$} $line -> value]} {
        set setup_target $value
    }
}
close $record
if {$setup_target eq ""} {
    error "setup_recover: no setup slack in reports/5_4_hold_eco.txt"
}

set setup_before [worst max slow]
set hold_before [worst min fast]
puts [format "Before the recovery: worst setup %.1f ps (slow), worst hold %.1f ps (fast), target %.1f ps" \
    $setup_before $hold_before $setup_target]

speed_up $setup_target Recovery

# Check that no hold path lost margin
set setup_after [worst max slow]
set hold_after [worst min fast]
puts [format "After the recovery: worst setup %.1f ps (slow), worst hold %.1f ps (fast)" $setup_after $hold_after]
if {$hold_after < $hold_before} {
    error [format "setup_recover: worst hold fell from %.1f to %.1f ps" $hold_before $hold_after]
}
write_swaps $build/reports/5_5_setup_swaps.txt Recovery
save_stage 5_5_setup_recover.odb
