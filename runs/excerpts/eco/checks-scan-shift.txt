scan shift of dce_lane at 100 MHz
chain  clock       flops inversions  compared  wrong  result
0      core_clk     1000       1000        66      0  pass
1      core_clk     1000       1000        66      0  pass
2      core_clk     1000       1000        66      0  pass
3      core_clk     1001       1001        65      0  pass
scan flops in the netlist: 4001
scan flops on no chain: 0
PASS

scan shift of dce_x at 100 MHz
chain  clock       flops inversions  compared  wrong  result
0      core_clk      580        580        66      0  pass
1      core_clk      580        580        66      0  pass
2      core_clk      581        581        65      0  pass
3      core_clk      581        581        65      0  pass
scan flops in the netlist: 2322
scan flops on no chain: 0
PASS

scan shift of dce at 100 MHz
chain  clock       flops inversions  compared  wrong  result
0      core_clk     5059       5059        71      0  pass
1      core_clk     5059       5059        71      0  pass
2      core_clk     5060       5060        70      0  pass
3      core_clk     5065       5065        65      0  pass
4      ring_clk       85         85      5045      0  pass
scan flops in the netlist: 20328
scan flops on no chain: 0
PASS

