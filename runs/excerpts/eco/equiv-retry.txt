signoff 1.6d: dce_lane_eco (block, asap7); logs in /var/cache/dhole-dce/equiv-retry
OPEN  equiv        5 of 6 items passed, 785 s
        error registers: 285 of 3977 registers' next states are undecided: g_position[0].u_phase2.balance_c4[10], g_position[0].u_phase2.balance_c4[6], g_position[0].u_phase2.balance_c4[7], g_position[0].u_phase2.balance_c4[8], g_position[0].u_phase2.balance_c4[9] and 280 more [open: tool: sign-off's equivalence check leaves 285 of 3,977 registers undecided (275 of the accept stage, 10 of u_dropped.delivered_c6), in every attempt and at patience 4; its log shows each point given at most 50,000 SAT conflicts, which patience does not raise, while these sums of differently built adder trees need more: two points run alone took 121,000 and 289,000 conflicts, and eight others were still unsolved by SAT when stopped after two and a half minutes. The own register proof, which decides them by BDDs (make eco-register-proof-dce_lane), proves all 3,973 paired flip-flops of the routed ECO netlist equal to the patched synthesis, and stands in; the project's equivalence proof against the patched RTL ends undecided too]
        note: compared only with scan_en = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
SIGNOFF PARTIAL dce_lane_eco (not signed off): 0 passed; open: equiv; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
