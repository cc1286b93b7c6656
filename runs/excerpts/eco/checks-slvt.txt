SLVT share of the logic cells of each final netlist (fill, decap and tap cells left out; macros and partitions apart)

level        cells     RVT     LVT    SLVT   share   limit  result
dce_lane     25263   13257    5757    6249   24.7%   32.0%  pass
dce_x        10608    9414      20    1174   11.1%   32.0%  pass
dce           9055    7987     449     619    6.8%   32.0%  pass

PASS
