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
# The partition's early view serves the min analysis (min_arcs.tcl)
set part_lib [lsearch -inline [corner_macro_libs $corner] *wge_part_$corner.lib]
if {$part_lib eq ""} {
    error "views: no partition view for the $corner corner"
}
read_liberty -min [string map [list .lib _min.lib] $part_lib]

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

# Characterize at the edges that the SDC's port drivers give
# write_timing_model writes each check as one number, timed at the ports' slews,
# which are 0 ps without a driving cell. The SDC's BUFx4 drivers give the clock
# ports 47 ps (clk) and 17 ps (pclk) at the slow corner and 24 and 9 ps at the fast
# one, and the data inputs 12 to 15 ps (slow) and 6 to 7 ps (fast), the scan inputs
# up to 42 ps (sign-off's netlist and parasitics of the routed top rata_wge_repair_1).
# The views time the clocks at those slews, and each data input at 15 ps (slow)
# or 8 ps (fast) for setup and at 0 ps for hold, the pessimistic end for both
# checks; the typical view lies between.
array set clock_slew {slow {clk 47 pclk 17} fast {clk 24 pclk 9} typical {clk 35 pclk 13}}
array set data_slew {slow 15 fast 8 typical 11}
foreach {clock slew} $clock_slew($corner) {
    set_input_transition $slew [get_ports $clock]
}
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $data_slew($corner) $data_inputs
set_input_transition -min 0 $data_inputs

# Write the views
set_clock_latency -source 0 [all_clocks]
set model $folder/rata_wge_$corner.lib
write_timing_model -library_name rata_wge_$corner -cell_name rata_wge $model
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/rata_wge.lef
}

# Derate the checks at the inputs (derate_checks.tcl)
# rst_n and presetn keep the model's values: their checks are set_max_delay
# bounds that ignore clock latency.
source [file dirname [info script]]/../scripts/derate_checks.tcl
derate_input_checks $model {rst_n presetn}
puts "Wrote $model"

# Write the early view (min_arcs.tcl)
source [file dirname [info script]]/../scripts/min_arcs.tcl
write_min_view $model $folder/rata_wge_${corner}_min.lib rata_wge_${corner}_min
