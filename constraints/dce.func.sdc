# CLOCKS
if {![info exists core_period]} {
  set core_period 943
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
if {![info exists scan_enable]} {
  set scan_enable 0
}
if {![info exists ::env(SDC_SCAN_ENABLE_FREE)]} {
  # scan_en is 0 in func and 1 in shift. The layout flow sets SDC_SCAN_ENABLE_FREE to time it, so that shift paths get hold repair.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# RASTER INPUT
set raster [get_ports {raster_valid raster_data* raster_tile* raster_row*}]
set_input_delay {*}$core_outside -max 425 $raster
set_input_delay {*}$core_outside -min 0 $raster
set_output_delay {*}$core_outside -max 425 [get_ports raster_ready]
set_output_delay {*}$core_outside -min 0 [get_ports raster_ready]

# BLANKING OUTPUT
set blank [get_ports {blank_valid blank_data*}]
set_output_delay {*}$core_outside -max 380 $blank
set_output_delay {*}$core_outside -min 0 $blank

# RING
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# SCAN
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 425 $core_chains_in
set_input_delay {*}$core_outside -min 0 $core_chains_in
set_output_delay {*}$core_outside -max 380 $core_chains_out
set_output_delay {*}$core_outside -min 0 $core_chains_out
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[4]}]

# scan_en reaches both domains and every partition, and is static in both modes.
set_input_delay {*}$core_outside -max 425 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 425 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# RESETS
# core_rst_n asserts asynchronously into its reset synchronizer, which absorbs the release in its first stage. Its wire is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer releases on its own clock edge, so removal and hold at the raw reset do not apply.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n enters its own synchronizer in the same way, bounded to one ring period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# As for core_rst_n, removal and hold do not apply.
set_false_path -hold -from [get_ports ring_rst_n]

# RING AND CORE CROSSINGS
# Ring to core: the request passes two-flop synchronizers while address, data and command are held. Bounding every path to one core period lets the held words settle before the synchronized request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Held words never change while the core samples them, and the synchronizers take any timing of the request, so hold is not checked.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring: the acknowledge is synchronized in the same way while the read data and error flag are held, so one ring period bounds every path.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# As above, the held words are stable when they are sampled.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
