SLVT share of the logic cells of each final netlist (fill, decap and tap cells left out; macros and partitions apart)

level        cells     RVT     LVT    SLVT   share   limit  result
dce_lane     25109   13185    6163    5761   22.9%   32.0%  pass
dce_x        10608    9414      20    1174   11.1%   32.0%  pass
dce           8632    7870     328     434    5.0%   32.0%  pass

PASS
