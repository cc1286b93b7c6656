# Settings of the router executable (laypnr) that OpenROAD does not have. The
# layout flow sources this file after each design load, through
# FLOW_ROUTER_SETTINGS from tools.mk, and it reads the level's repair policy
# (hold_pad_met, noise_repair) from the flow's setup.
#
# hold_pad_met 0: repair_timing -hold -hold_missed_only keeps nothing in hand at
# ends that already meet the hold margin.
# noise_repair 0: set_signoff_parts -noise_cures 0 ends the buffering of long
# wires that neighbours may throw (resets, inputs of blocks, wires between
# hardened blocks), which the router does even without a sign-off aim.
if {$::hold_pad_met} {
  set ::hold_repair_options {}
} else {
  set ::hold_repair_options {-hold_missed_only}
}
# coupled_closure 1: set_opt_config -area_per_period 10, so that the crosstalk
# step's repair goes on where the default price (1.2, 3 near the target) had
# it stop with setup still missed under coupling (RSZ-9933).
if {$::coupled_closure} {
  set_opt_config -area_per_period 10
}
# With noise_repair 1 the router's default stands; the setting is kept in the
# database, so a level that turns it off does so from its first stage on.
if {!$::noise_repair} {
  set_signoff_parts -noise_cures 0
}
# Extraction: laypnr's timer reads the wires of extract_parasitics only after
# write_spef and read_spef, or at once with -for_timing.
set ::extract_timing_options {-for_timing}
# Repair in place (the flow's crosstalk repair): laypnr's repair_timing may move
# cells along late paths, place a crowded die again behind the clock tree and
# rebuild cones of logic; these options end all three, so that it sizes and
# adds cells only.
set ::repair_in_place_options {-skip_cell_moves -skip_placing_again -skip_remap}
