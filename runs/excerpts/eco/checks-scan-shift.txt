scan shift of dce_lane at 100 MHz
chain  clock       flops inversions  compared  wrong  result
0      core_clk      995        995        66      0  pass
1      core_clk      995        995        66      0  pass
2      core_clk      995        995        66      0  pass
3      core_clk      996        996        65      0  pass
scan flops in the netlist: 3981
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
0      core_clk     5038       5038        70      0  pass
1      core_clk     5038       5038        70      0  pass
2      core_clk     5039       5039        69      0  pass
3      core_clk     5043       5043        65      0  pass
4      ring_clk       85         85      5023      0  pass
scan flops in the netlist: 20243
scan flops on no chain: 0
PASS

