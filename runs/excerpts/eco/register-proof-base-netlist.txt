register proof of build/dce_lane/final.v against build/eco/dce_lane/synth.v
registers: 3973 paired, 8 of the netlist unpaired by --unpaired
sweep: 3634 registers proved, 339 left to their own cones
stopped after 16 registers that differ
differs: g_position[0].u_phase2.balance_c4[0]$_DFF_P_ (cones/99.*.log)
differs: g_position[0].u_phase2.balance_c4[1]$_DFF_P_ (cones/101.*.log)
differs: g_position[0].u_phase2.balance_c4[2]$_DFF_P_ (cones/102.*.log)
differs: g_position[0].u_phase2.balance_c4[3]$_DFF_P_ (cones/103.*.log)
differs: g_position[0].u_phase2.balance_c4[4]$_DFF_P_ (cones/104.*.log)
differs: g_position[0].u_phase2.balance_c4[5]$_DFF_P_ (cones/105.*.log)
differs: g_position[0].u_phase2.balance_c4[6]$_DFF_P_ (cones/106.*.log)
differs: g_position[0].u_phase2.balance_c4[7]$_DFF_P_ (cones/107.*.log)
differs: g_position[0].u_phase2.balance_c4[8]$_DFF_P_ (cones/108.*.log)
differs: g_position[0].u_phase2.balance_c4[9]$_DFF_P_ (cones/109.*.log)
differs: g_position[0].u_phase2.limited_c4[0]$_DFF_P_ (cones/135.*.log)
differs: g_position[0].u_phase2.limited_c4[2]$_DFF_P_ (cones/137.*.log)
differs: g_position[0].u_phase2.limited_c4[3]$_DFF_P_ (cones/138.*.log)
differs: g_position[0].u_phase2.limited_c4[4]$_DFF_P_ (cones/139.*.log)
differs: g_position[0].u_phase2.limited_c4[6]$_DFF_P_ (cones/141.*.log)
differs: g_position[10].u_phase2.balance_c4[0]$_DFF_P_ (cones/246.*.log)
cones differs by sat: 16
cones not run by the stop: 323
register proof FAIL
