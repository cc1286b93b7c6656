four-state simulation of the dce RTL from unknown through the testbench's reset sequence
four-state: 339 core and 24 ring cycles watched after reset, 0 unknown samples
simulator exit status 0
PASS
