SLVT share of the logic cells of each final netlist (fill, decap and tap cells left out; macros and partitions apart)

level        cells     RVT     LVT    SLVT   share   limit  result
dce_lane     25345   13277    5648    6420   25.3%   32.0%  pass
dce_x        10608    9414      20    1174   11.1%   32.0%  pass
dce           9194    8130     488     576    6.3%   32.0%  pass

PASS
