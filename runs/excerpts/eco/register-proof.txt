register proof of build/eco/dce_lane/final.v against build/eco/dce_lane/synth.v
registers: 3973 paired, 8 of the netlist unpaired by --unpaired
sweep: 3692 registers proved, 281 left to their own cones
cones proved by bdd by bit index: 1
cones proved by bdd reordered: 267
cones proved by sat: 13
register proof PASS
