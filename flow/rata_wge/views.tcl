# Top abstract and timing views

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/corners.tcl
set corner $::env(VIEW_CORNER)
puts "Reading 6_final.odb at the $corner corner"
read_db $build/6_final.odb

# Read one corner
# With several corners loaded, every view gets the slow clock-to-output.
suppress_message STA 1212
switch $corner {
    slow { set libs $platform(WC_NLDM_LIB_FILES) }
    fast { set libs $platform(BC_NLDM_LIB_FILES) }
    typical { set libs [string map {_SS_ _TT_} $platform(WC_NLDM_LIB_FILES)] }
}
foreach lib [concat $libs [corner_macro_libs $corner]] {
    read_liberty $lib
}

# Read the constraints without the port drivers
# write_timing_model counts the input ports' driving cell into every arc.
set ::clock_tree_built 1
set folder $build/views
file mkdir $folder
foreach mode {func shift} {
    set source [open [string map [list _func.sdc _$mode.sdc] $::env(FLOW_SDC)]]
    set constraints [open $folder/rata_wge_${mode}_views.sdc w]
    while {[gets $source line] >= 0} {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $constraints $line
        }
    }
    close $source
    close $constraints
}
read_sdc $folder/rata_wge_func_views.sdc
read_spef $build/6_final.spef

# Write the views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rata_wge_$corner -cell_name rata_wge $folder/rata_wge_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/rata_wge.lef
}
puts "Wrote $folder/rata_wge_$corner.lib"
