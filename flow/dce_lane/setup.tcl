# DESIGN
set macro_masters {fakeram7_64x256 fakeregfile_128x64}
set block_views {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set scan_chains {core_clk {0 1 2 3}}
set scan_heads {}
set scan_skip {}

# FLOORPLAN
set core_size {80.784 151.2}
set core_margin 1.08
set macro_halo 2.16
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing 0.192
set spill_span 24.0

# PLACEMENT
set place_density 0.62
set setup_margin 10

# CLOCK
set clock_wire_layer M5
set clock_max_skew 30
set clock_cluster_size 24
set hold_margin 10
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_macro_buffer BUFx12_ASAP7_75t_SL
set clock_macro_gate ICGx2_ASAP7_75t_SL
set clock_balance_buffer BUFx2_ASAP7_75t_SL
# Memory clock pins lead the registers' mean arrival, so that
# the memories' inputs hold with few cells.
set macro_clock_lead 20

# ROUTING
set signal_layers M2-M6
set route_adjustment 0.25
set clock_layers M4-M6

# ECO RESERVE
# The specification (Lane pipeline) holds 100 ps of setup slack at SS on every
# path through an accept gate's enable, for ECO 1's decode: in the base these
# are the paths from each position's accept register.
set setup_reserves {core_clk {g_position[*].u_phase1.accept_q*} 100}
# ECO 1 edits the accept gates by name: their cells and output nets stay as
# synthesized, and their enable registers' trees drive nothing else.
# The database writes the brackets of these names with a backslash.
set kept_cells {{^g_position\\?\[[0-9]+\\?\]\.u_phase2\.(u_own_gate|g_slot_gate\.u_slot_gate)\.}}
set kept_enables {{^g_position\\?\[[0-9]+\\?\]\.u_phase1\.accept_q}}
