accept gate of dce_lane in build/eco/dce_lane/synth.v, ECO 1 (enable = accept_q && (state_out != 3 || fraction_out[7]))
16 positions of 10-bit gates, slot gates in positions 0, 1, 14, 15 (SPILL_REACH 2)

position   own  slot  result  enable
0           10    10  pass    decode of 3 cells
1           10    10  pass    decode of 3 cells
2           10     0  pass    decode of 3 cells
3           10     0  pass    decode of 3 cells
4           10     0  pass    decode of 3 cells
5           10     0  pass    decode of 3 cells
6           10     0  pass    decode of 3 cells
7           10     0  pass    decode of 3 cells
8           10     0  pass    decode of 3 cells
9           10     0  pass    decode of 3 cells
10          10     0  pass    decode of 3 cells
11          10     0  pass    decode of 3 cells
12          10     0  pass    decode of 3 cells
13          10     0  pass    decode of 3 cells
14          10    10  pass    decode of 3 cells
15          10    10  pass    decode of 3 cells

200 gate cells in 16 positions; 23012 cells read, 0 cells without connection (fill, decap, taps) left out
accept gate PASS

accept gate of dce_lane in build/eco/dce_lane/final.v, ECO 1 (enable = accept_q && (state_out != 3 || fraction_out[7]))
16 positions of 10-bit gates, slot gates in positions 0, 1, 14, 15 (SPILL_REACH 2)

position   own  slot  result  enable
0           10    10  pass    decode of 7 cells; decode of 8 cells
1           10    10  pass    decode of 6 cells; decode of 7 cells
2           10     0  pass    decode of 6 cells
3           10     0  pass    decode of 5 cells
4           10     0  pass    decode of 4 cells; decode of 6 cells
5           10     0  pass    decode of 5 cells
6           10     0  pass    decode of 6 cells
7           10     0  pass    decode of 5 cells
8           10     0  pass    decode of 7 cells
9           10     0  pass    decode of 5 cells; decode of 7 cells
10          10     0  pass    decode of 4 cells
11          10     0  pass    decode of 6 cells
12          10     0  pass    decode of 5 cells
13          10     0  pass    decode of 5 cells
14          10    10  pass    decode of 5 cells
15          10    10  pass    decode of 7 cells

200 gate cells in 16 positions; 25112 cells read, 37389 cells without connection (fill, decap, taps) left out
accept gate PASS

PASS
