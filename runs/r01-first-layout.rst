First layout of every level
===========================

The first complete run took all three levels from their first netlists to
GDS: dce_lane and dce_x on their own, then the top with both partitions as
hardened blocks, timed by their views at SS, TT and FF.

Sizes
-----

We sized the cores from the synthesized area, not from the plan's estimate.

* Lane. Synthesis gives 3,035 um2 of cells. Routed, cells and taps are
  3,601 um2 (+19%): the scan swap adds 10%, and repair, the clock tree, taps
  and hold buffers 9%. With 2,118 um2 of macros that is 5,719 um2, so 47%
  needs 12,170 um2. The top fixes the lane's height at 151.2 um (193.6 less the
  two bands and margins), which gives a core 80.8 um wide.
* X. 1,309 um2 of cells become about 1,830 um2 routed, about 1,000 hold
  buffers included, plus 2,247 um2 of macros. 45% needs 9,060 um2, so the core
  is 95.0 x 94.5 um, smaller than the plan's 107 x 108 um since X synthesized
  to 8,470 cells against 18,000 planned.
* Top. 4.32 + X 97.2 + 10.08 + 4 x 82.94 + 3 x 10.08 + 4.32 = 478 um wide,
  and 28.08 + 153.36 + 12.15 = 193.6 um tall (2.47:1).

Results
-------

========= ============ ============ ================= ============= ===========
level     place setup  CTS setup    final setup/hold  router DRC    routed util
========= ============ ============ ================= ============= ===========
dce_lane  +7.7 ps      +7.2 ps      +23.4 / +9.4 ps   0             46.9%
dce_x     +42.4 ps     +10.1 ps     +11.9 / +10.8 ps  0             44.8%
dce       +125.0 ps    +80.6 ps     +61.6 / +6.8 ps   0             67.4%
========= ============ ============ ================= ============= ===========

Global routing left no overflow at any level, and TNS was 0 at every stage.

Worst paths
-----------

* Lane: ``spill_west_in[10]`` to ``g_position[1].u_phase2.balance_c4``
  (+23.4 ps), and the ``ontime_*`` outputs (+23.6 ps).
* X: the ``share_dose`` outputs (+11.9 ps). The 740 ps outside budget leaves
  about 200 ps after the mean clock arrival, so the output flops sit at the
  pins.
* Top: ``u_edge_loss`` to ``u_regs.edge_loss_shadow_q`` (+61.6 ps).

Open after this run
-------------------

* The top's own registers spread 223 to 417 ps in clock arrival. With the
  partitions' inner latency the skew is about 110 ps, against the 100 ps
  budget. Flat timing was not run.
* About 1,750 hold buffers at the top and 1,000 in X. In X the macro clock
  buffers hang from the root net, so the banks are clocked early.
* The ring node and register logic were placed in the south band, not above
  X.
* The regfile pins are placed half an M5 pitch off the M5 tracks. With the
  pins on the tracks the router left 350 to 2,000 violations, and with this
  offset 0 to 6.
