# Top fill and final database

source [file dirname [info script]]/../scripts/session.tcl
open_stage 5_4_repeat.odb
report_utilization

# Fill every row
filler_placement $platform(FILL_CELLS)
check_placement -verbose
global_connect
save_stage 6_final.odb

# Write the netlist and DEF
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v
