register proof of build/eco/dce_lane/final.v against build/eco/dce_lane/synth.v
registers: 3993 paired, 8 of the netlist unpaired by --unpaired
sweep: 3965 registers proved, 28 left to their own cones
cones proved by bdd reordered: 26
cones proved by sat: 2
register proof PASS
