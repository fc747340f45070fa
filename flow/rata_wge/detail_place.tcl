# Top detailed placement

source [file dirname [info script]]/../scripts/session.tcl
open_stage 3_2_global_place.odb

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair setup, then slew and capacitance once more
repair_timing -setup -repair_tns 100
repair_design -max_wire_length $max_wire_length

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_utilization
report_worst_slack -max
report_tns
save_stage 3_3_detail_place.odb
