# Partition abstract and timing views

source [file dirname [info script]]/../scripts/session.tcl
set corner $::env(VIEW_CORNER)

# Take the routed database unless a stage is named
# CI writes views of the placed partition, so that the top synthesizes without routing it.
set stage 6_final
if {[info exists ::env(VIEW_STAGE)]} {
    set stage $::env(VIEW_STAGE)
}
set folder $build/views
if {[info exists ::env(VIEW_FOLDER)]} {
    set folder $build/$::env(VIEW_FOLDER)
}
puts "Reading $stage.odb at the $corner corner"
read_db $build/$stage.odb

# Read one corner
# With several corners loaded, every view gets the slow clock-to-output, which hides
# hold misses at the top.
suppress_message STA 1212
switch $corner {
    slow { set libs $platform(WC_NLDM_LIB_FILES) }
    fast { set libs $platform(BC_NLDM_LIB_FILES) }
    typical { set libs [string map {_SS_ _TT_} $platform(WC_NLDM_LIB_FILES)] }
}
foreach lib [concat $libs $platform(ADDITIONAL_LIBS)] {
    read_liberty $lib
}

# Read the constraints without the port drivers
# write_timing_model counts the input ports' driving cell into every arc, which the
# top's own drivers then count again.
set ::clock_tree_built 1
set ::flow_free_test_controls 1
file mkdir $folder
set source [open $::env(FLOW_SDC)]
set constraints [open $folder/wge_part_views.sdc w]
while {[gets $source line] >= 0} {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $constraints $line
    }
}
close $source
close $constraints
read_sdc $folder/wge_part_views.sdc

# Characterize at the edges that the top gives the pins
# write_timing_model writes each setup and hold check as one number, timed at the
# slews that the session gives the ports, and without a driving cell those are 0 ps.
# The top's clock tree reaches the partitions' clock pins with 110 to 132 ps at the
# slow corner and 94 to 105 ps at the fast one, and its data pins with a median of
# 67 ps and a 90th percentile of 91 ps (slow): a sharp edge made the views' internal
# clock latency 25 ps short and the data delay behind an input up to 28 ps short,
# so that top timing through the views read a setup path into u_part6 19 ps better
# than flat timing did (+9.5 against -9.6 ps, from bc_data[0]; the clean build of
# the second routed top). The clock pin is therefore timed at the top's clock slew,
# and each data input at a slow edge for setup and at 0 ps for hold, which is the
# pessimistic end for both checks.
array set clock_slew {slow 125 fast 100 typical 110}
array set data_slew {slow 100 fast 85 typical 90}
set_input_transition $clock_slew($corner) [get_ports clk]
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $data_slew($corner) $data_inputs
set_input_transition -min 0 $data_inputs
puts "Clock pin at $clock_slew($corner) ps, data inputs at $data_slew($corner) ps (max) and 0 ps (min)"
if {$stage eq "6_final"} {
    read_spef $build/6_final.spef
} else {
    source $platform(SET_RC_TCL)
    estimate_parasitics -placement
}

# Write the views
set_clock_latency -source 0 [all_clocks]
set model $folder/wge_part_$corner.lib
write_timing_model -library_name wge_part_$corner -cell_name wge_part $model
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/wge_part.lef
}

# Derate the checks at the inputs (derate_checks.tcl)
# part_id keeps the model's values: its check is a set_max_delay that ignores
# clock latency, and the top ties it to constants.
source [file dirname [info script]]/../scripts/derate_checks.tcl
derate_input_checks $model {part_id*}
puts "Wrote $model"

# Write the early view of the routed partition (min_arcs.tcl)
# The model's clock-to-output arcs are timed late; a level that reads this copy
# with read_liberty -min times hold from the partition's outputs early. The
# placed views, which serve only CI's top synthesis, get none: on estimated
# wires the model's tables and the session's own timing at the same loads
# differed by up to 14 ps, past what write_min_view accepts.
if {$stage eq "6_final"} {
    source [file dirname [info script]]/../scripts/min_arcs.tcl
    write_min_view $model $folder/wge_part_${corner}_min.lib wge_part_${corner}_min
}
