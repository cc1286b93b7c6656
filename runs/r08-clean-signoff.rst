Clean sign-off of the base revision
===================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` in a fresh clone at commit
f674c5b, with an empty build folder (a link to a new cache folder):
synthesis, layout to GDS and views of every level, sign-off of dce_lane,
dce_x and dce in turn, then ``make checks``. Layouts at 8 threads. The make
exited 0 after 4,607 s (77 minutes; the top's DRC took 33 of them, with other
runs on the machine).

A first clean run at 8996c7f stopped at the top: sign-off's structure check
found ``drivers that can fight`` on scan_out[0] to [2]. Stitching had left the
port's old net, still named ``scan_out[N]``, between a lane's chain output and
the top's first chain flop, and a reader that joins nets by name took it for
the port. The net is renamed since f674c5b (run 7's trial had shown the same
three nets without parasitics in flat timing). Its partition runs passed with
the same figures as below.

Sign-off
--------

========= ======== ============ ============ ====== ========= ============ ==========
level     verdict  setup (SS)   hold (FF)    IR     mutants   coverage     cells
========= ======== ============ ============ ====== ========= ============ ==========
dce_lane  PASS     +38.7 ps     +9.4 ps      0.50%  26 of 30  100 / 100%   24,526
dce_x     PASS     +33.0 ps     +5.1 ps      0.47%  29 of 30  100 / 100%   10,591
dce       PASS     +129.7 ps    +4.9 ps      1.49%  26 of 30  98.8 / 97.1% 9,055
========= ======== ============ ============ ====== ========= ============ ==========

The verdict lines are in ``excerpts/signoff-*.txt``; ``signoff.csv`` holds the
recorded figures. The partitions' layouts and figures equal run 6's, as their
inputs did not change. The top's control mutants: 19 of 20. Placed cells of
all levels: 4 x 24,526 + 10,591 + 9,055 = 117,750.

Own checks
----------

All seven pass (``excerpts/checks-*.txt``):

* flat timing: setup +38.87 ps (func, SS), hold +4.87 ps (FF, ``ring_in_data[2]``
  into the ring node, the same end and figure as the top alone); no
  unannotated net.
* clock tree at SS: skew 74.8 ps, insertion 336.0 to 410.7 ps; at FF 49.6 ps.
* SLVT share: lane 22.6%, X 11.1%, top 6.8%.
* scan shift of every chain at each level, four-state reset, clock-pin slew
  (no SDC sets a limit), and memory use at the register file pins (16 files
  read in each of the twelve runs).

Against run 6
-------------

============================== ============= =============
top figure                     run 6         run 8
============================== ============= =============
placed cells (no taps, fill)   17,351        9,055
cell area                      1,965 um2     1,270 um2
power (sign-off workload)      107.98 mW     107.67 mW
setup at SS                    +77.7 ps      +129.7 ps
hold at FF                     +7.7 ps       +4.9 ps
clock skew, own registers      46.8 ps       30.4 ps
clock latency, own registers   396 ps        368 ps
flat setup, func SS            +38.9 ps      +38.9 ps
flat hold, func FF             +0.37 ps      +4.87 ps
flat hold, shift FF            +0.37 ps      +4.87 ps
flat hold at SS, func/shift    +26.2 ps      +20.2 ps
flat setup, shift SS           +4,576.6 ps   +4,666.8 ps
flat skew / insertion, SS      62.0 / 453 ps 74.8 / 411 ps
============================== ============= =============

The flat setup is the lane's own worst path in both runs. Flat skew rose
because the top's tree is shorter while the partitions' inner trees are
unchanged; it stays under 100 ps. Power figures rest on the typical-only
SRAM views and are estimates.
