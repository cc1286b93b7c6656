SLVT share of the logic cells of each final netlist (fill, decap and tap cells left out; macros and partitions apart)

level        cells     RVT     LVT    SLVT   share   limit  result
dce_lane     25346   13265    5756    6325   25.0%   32.0%  pass
dce_x        10608    9414      20    1174   11.1%   32.0%  pass
dce           9055    7987     449     619    6.8%   32.0%  pass

PASS
