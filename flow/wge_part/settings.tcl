# Partition flow settings

# Floorplan
set final_utilization 53
# Core outline fixed at RTL freeze, in um (die 130.464 x 87.480 um with the margins). The
# floorplan still prints the outline that its estimate from the netlist would give.
set frozen_core {128.736 85.320}
set macro_halo 2.0
set pin_layer M5
set pin_edge south

# Power grid
# M5 strap pairs of the core grid, first strap centred this far from the core's west edge.
# The banks stand flush with the west and east core edges, and the rows between their
# halos are 108.0 um long. At a 2.7 um pitch a strap pair could sit beside only one of the
# two pin-side halos: the clean build at the frozen outline had its east row ends 1.66 um
# from a strap, where the banks' clock and repair buffers stand, and read its worst drop
# there (0.306% VDD, 0.313% VSS). A pitch of 2.688 um (56 M5 tracks) with this offset puts
# a pair 0.104 um inside the west halo's edge and another 0.08 um short of the east one.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.688
set strap_offset 2.46

# Placement
set place_density 0.60
# The clock tree and hold repair still add up to a fifth of the cell area after placement.
set placed_utilization_band {44 53}

# Routing
set routing_top_layer M6

# Scan
set scan_clock clk
set scan_chains {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
}
set scan_unscanned {}
