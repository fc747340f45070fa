# Rata-WGE top, functional mode

# Units
set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test pins
# Hold test_mode low, as functional operation requires, so the reset bypass
# is closed. The flow leaves it held too, since the open bypass would time
# both raw reset pins to every register within one core period.
set_case_analysis 0 [get_ports test_mode]
# The flow sets flow_free_test_controls so that shift paths are timed and repaired in the same run.
if {![info exists ::flow_free_test_controls]} {
    # Hold scan_en low, so every scan flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The two SRAMs have a typical view only, so they take a 10% derate at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Scratchpad interface
set core_outside [at_mean_arrival clk]
set scratchpad_inputs [get_ports {ing_valid ing_data[*] desc_valid desc_data[*] drn_ready}]
set scratchpad_outputs [get_ports {ing_ready desc_ready drn_valid drn_last drn_data[*]}]
set_input_delay {*}$core_outside -max 445 $scratchpad_inputs
set_input_delay {*}$core_outside -min 0 $scratchpad_inputs
set_output_delay {*}$core_outside -max 500 $scratchpad_outputs
set_output_delay {*}$core_outside -min 0 $scratchpad_outputs

# APB interface
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
# rst_n and presetn change at any time and enter only the first stage of their
# own two-flop synchronizer, so they get a wire bound instead of a budget. One
# core period keeps the settling time of that stage. Hold has no meaning here.
# Shift mode, where the tester drives them, times them like the other ports from
# the mean clock arrival, hold included. The flow times them so as well, so that
# its hold repair also covers shift mode: the first routed top missed that hold by
# 47 ps at rst_n and 0.3 ps at presetn (sign-off, shift, fast corner).
if {[info exists ::flow_free_test_controls]} {
    set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports presetn]
} else {
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_input_delay -clock pclk 0 [get_ports presetn]
    set_false_path -hold -from [get_ports {rst_n presetn}]
}
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# Clock domain crossings
# clk and pclk have no phase relation. Every crossing is a handshake level or
# a value held stable until its synchronized handshake arrives, two cycles of
# the receiving clock later. One core period bounds the skew within a bundle
# well inside that, and hold is not checked across the domains.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Scan ports
# Hold scan_in low. With scan_en low no register takes it, and a constant
# leaves no endpoint of the chains untimed. The flow leaves scan_in free with
# scan_en, so that its hold repair covers the paths from scan_in into the
# partitions: held here, they missed hold by up to 91 ps in shift mode on the
# first routed top.
if {![info exists ::flow_free_test_controls]} {
    set_case_analysis 0 [get_ports {scan_in[*]}]
}
# Time them from the mean clock arrival like the other ports, chain 17 on pclk,
# as shift mode does. The flow leaves scan_en free, and against an ideal clock
# its hold repair strung 26 buffers on it.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside 0 [get_ports [concat {test_mode scan_en} $core_scan_in]]
set_input_delay {*}$apb_outside 0 [get_ports {scan_in[17]}]
set_output_delay -clock clk 0 [get_ports $core_scan_out]
set_output_delay -clock pclk 0 [get_ports {scan_out[17]}]
# Cut scan_out. It carries the last flop of each chain, which nothing
# outside reads in functional operation.
set_false_path -to [get_ports {scan_out[*]}]
