# Partition power grid

source [file dirname [info script]]/../scripts/session.tcl
open_stage 2_2_tapcell.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
# The M6 straps are the partition's supply pins, which the top's M7 straps land on.
# The straps are at about half the kit's usual 5.4 um pitch, because the partition's share of
# the drop is only 0.3%. At 5.4 um the placed partition read 1.4% on VDD, at 2.7 um 0.27%
# (0.2 activity on every net and the macros' own Liberty power).
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register file grid
# The macros' supply pins are M4 bars across their full width. Extra M5 straps every
# 1.08 um over each macro take them up to M6, since the core straps alone left the macros
# with the worst drop.
define_pdn_grid -name register_files -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
    -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# Check every supply
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_3_pdn.odb
