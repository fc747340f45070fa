# Top flow settings

# Floorplan
# Every channel and the spine are 44 rows (11.88 um, also 220 sites), under
# the 12 um limit. The north strip is the unrotated residue SRAM (84 um), its
# halo and a band of rows below it.
set margin_rows 4
set channel_rows 44
set strip_rows 335
set macro_halo 2.0
set tap_distance 25

# Pins
set pin_layer M5

# Power grid
# One partition's power from the timer for the early IR estimate: its placed
# database at the typical corner with 0.2 toggles per cycle on every net,
# the register files' own Liberty power included (30 mW of the 46 mW).
set part_timer_mw 46.0

# Placement
set place_density 0.60
# Lower left corner of the held broadcast registers, 12 columns 2 um apart over the
# mouth of the center channel, so that no partition pin is more than about 370 um away
set broadcast_origin {268.0 190.08}

# Hold repair
# Extra hold margin, in ps, on paths that end at a partition's clock pin
set partition_hold_margin 15

# Routing
set routing_top_layer M7
# Longest wire between repeaters, in um
set max_wire_length 100

# Scan
# One chain on each clock. The synchronizer flops stay unscanned.
set scan_chains {
    clk {{scan_in[16] scan_out[16]}}
    pclk {{scan_in[17] scan_out[17]}}
}
set scan_unscanned {
    u_core_reset.* u_apb_reset.* *u_request_sync.* *u_acknowledge_sync.* *u_state_sync.*
}

# Global routing
# Each layer's capacity is derated by this share for the detailed router. The spine's
# mouth at the center channel took 2,768 of overflow at 0.25 and 921 at 0.15 after three
# iterations, with the same placement.
set routing_adjustment 0.15

# Broadcast trees
# The buffer that drives each column's north and south partition pins, over about
# 100 um of M7
set column_buffer_cell BUFx6f_ASAP7_75t_R
