source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_root lib grid.tcl]
# The routed stage: xtalk in the base flow, route after an ECO stage
load_stage $::env(FLOW_ROUTED_STAGE)
read_sdc_with_tree

# Fill
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
connect_supplies
check_placement

# Checks
detailed_route -check_only -output_drc [file join $::env(FLOW_BUILD) reports final_drc.rpt]
report_floating_nets -verbose

# Outputs
set build $::env(FLOW_BUILD)
write_db [file join $build final.odb]
write_def [file join $build final.def]
write_verilog [file join $build final.v]
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} [file join $build final_pg.v]

# Extracted timing
extract_for_timing
report_stage final
