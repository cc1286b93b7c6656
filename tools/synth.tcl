set option [dict merge {boxes {} libs {} resets {} threads 4} $argv]
set top [dict get $option top]
set out [dict get $option out]
set reports $out/synth
file mkdir $reports/stages

set_thread_count [dict get $option threads]

# LIBRARIES
# Every threshold flavour at SS, 0.63 V, 100 C. Standard cells come first because
# the first library sets the time unit (ps), and the SRAMs' Liberty is in ns.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
foreach view [dict get $option libs] {
  read_liberty $view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# CELL SELECTION
# DFFHQx4 and DFFLQx4 have no scan twin, so the scan swap after floorplan could
# not replace them. Scan flops stay out until that swap. The weak x1p and xp
# cells stay out as in the platform.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones are not
# merged, so that the RTL check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {*}[dict get $option resets]

# CLOCK GATING
# Inferred gates come with SE tied low. The scan insertion ties every gate's SE
# to scan_en, so that shift reaches the registers behind them. A gate serves 32
# bits or more, so that the clock tree has few gated branches to balance.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32

# SOURCES
set box_options {}
foreach box [dict get $option boxes] {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}[dict get $option files]
read_sdc -read_dir /opt/signoff [dict get $option sdc]

# Port budgets count from the mean clock arrival at the registers, not from the
# clock port. A zero network latency makes the estimate count them so, where the
# tree latency would otherwise give inputs that time and take it from outputs.
set_clock_latency 0 [all_clocks]

# BUILD
synthesize -effort high -stages $reports/stages
# Kept modules (the lane's accept gate) are written flat, their cells named by their path
write_netlist -flat -paths $out/synth.v
write_hints $reports/hints
write_register_record $reports/registers.tsv

# REPORTS
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/checks.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_self_check > $reports/self_check.txt

# CELL SUMMARY
set count [dict create cells 0 logic 0 buffers 0 flops 0 latches 0 clock_gates 0 macros 0 slvt 0]
set area [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr count cells
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0.0
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || ![string match *_ASAP7_75t_* $master]} {
    dict incr count macros
    dict set area macros [expr {[dict get $area macros] + $cell_area}]
    continue
  }
  dict set area cells [expr {[dict get $area cells] + $cell_area}]
  if {[string match *_SL $master]} {
    dict incr count slvt
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict incr count buffers
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    dict incr count flops
  } elseif {[regexp {^(DHL|DLL)} $master]} {
    dict incr count latches
  } elseif {[string match ICG* $master]} {
    dict incr count clock_gates
  } else {
    dict incr count logic
  }
}
set standard [expr {[dict get $count cells] - [dict get $count macros]}]
set summary [open $reports/summary.txt w]
puts $summary "level $top"
dict for {name value} $count {
  puts $summary [format "%-16s %d" $name $value]
}
puts $summary [format "%-16s %.1f" slvt_percent [expr {100.0 * [dict get $count slvt] / max($standard, 1)}]]
puts $summary [format "%-16s %.1f" cell_area_um2 [dict get $area cells]]
puts $summary [format "%-16s %.1f" macro_area_um2 [dict get $area macros]]
puts $summary [format "%-16s %.1f" worst_slack_ps [worst_slack -max]]
close $summary
