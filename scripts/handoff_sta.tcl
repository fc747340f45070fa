# Top timing from the hand-off set

set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $handoff/sdc/rata_wge_${mode}_$corner.sdc
puts "handoff_sta: $mode mode at the $corner corner, constraints $sdc"

# Read the kit's cells of the corner, the SRAMs and the partition's view
# The kit files are named in lib/kit_liberty.csv and read from FLOW_HOME.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
set table [open $handoff/lib/kit_liberty.csv]
gets $table header
if {$header ne "corner,file"} {
    puts "handoff_sta: FAILED: lib/kit_liberty.csv has the header '$header'"
    exit 1
}
while {[gets $table line] >= 0} {
    lassign [split $line ,] row_corner file
    if {$row_corner eq $corner} {
        lappend libs $kit/$file
    }
}
close $table
if {![llength $libs]} {
    puts "handoff_sta: FAILED: lib/kit_liberty.csv names no file for the $corner corner"
    exit 1
}
lappend libs $kit/fakeram_256x128.lib $kit/fakeram7_64x28.lib $handoff/lib/wge_part_$corner.lib
# The kit's sequential views are read without the clock gates' conditions
# (icg_liberty.tcl), so that shift mode times the registers behind the gates.
source [file join [file dirname [file normalize [info script]]] icg_liberty.tcl]
set liberty_work [file join /tmp handoff_sta_liberty_[pid]]
suppress_msg 1212
foreach lib $libs {
    read_liberty [icg_liberty $lib $liberty_work]
}
file delete -force $liberty_work

# Link the top's netlist
read_verilog $handoff/netlist/rata_wge.v
link_design rata_wge

# Read the parasitics and constraints
# The set holds one SPEF for every corner when sign-off's extractions agree, else one a corner.
set spef $handoff/spef/rata_wge_[dict get {slow SS fast FF typical TT} $corner].spef
if {![file exists $spef]} {
    set spef $handoff/spef/rata_wge.spef
}
read_spef $spef
read_sdc $sdc

# Check as sign-off does
# Recovery, removal and clock-gating checks are tool settings, not SDC.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst slacks and paths
set setup [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]
set hold [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]
if {[info exists ::env(HANDOFF_STA_REPORT)]} {
    report_checks -path_delay max -format full_clock_expanded -digits 4 > $::env(HANDOFF_STA_REPORT)
    report_checks -path_delay min -format full_clock_expanded -digits 4 >> $::env(HANDOFF_STA_REPORT)
}
puts "handoff_sta: $mode $corner setup $setup ns hold $hold ns"
