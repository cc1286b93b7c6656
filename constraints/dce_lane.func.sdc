# CLOCKS
if {![info exists core_period]} {
  set core_period 943
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# The SRAM macros have a typical view only, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# PORT DRIVE AND LOAD
# Timing views are written with SDC_NO_DRIVING_CELL set, since the top drives these ports with its own cells.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# SHARE AND CONTROL FROM THE TOP
set top_stage [get_ports {core_rst_n share_* cfg_status_req cfg_status_write cfg_status_fill cfg_status_addr* cfg_status_pos* cfg_status_wdata*}]
set_input_delay {*}$core_outside -max 400 $top_stage
set_input_delay {*}$core_outside -min 0 $top_stage

# SPILL FROM THE NEIGHBOUR LANES
# The only unregistered inputs. Their budget is 250 ps from the neighbour's edge register across the channel, plus 100 ps of margin (the specification, Partition port budgets).
set_input_delay {*}$core_outside -max 350 [get_ports {spill_west_in* spill_east_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {spill_west_in* spill_east_in*}]

# ON-TIMES, SPILL AND STATUS OUT
set_output_delay {*}$core_outside -max 740 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]

# SCAN
set_input_delay {*}$core_outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
