Run 13: lane revision 2, ECO 1 on it, both revisions again, release 2.0
=======================================================================

What this run decided: the lane's base netlist now holds the accept gate
that ECO 1 changes, with a function of its own (CTRL.REFUSE_SPILL); ECO 1 on
it adds 74 cells and no flop, and sign-off's equivalence check decides every
register. One ``make signoff`` in a clean clone at commit 015b988 rebuilt
both revisions of every level and gave SIGNOFF PASS for five
configurations; dce_eco failed on mutants (24 of 30 caught), which the
revision's bench mended for run 14 (``r14-release-2-0.rst``).

Why the lane changed
--------------------

Run 9's record and sign-off's pending row ``dce_lane_eco:goals:cells_added``
gave one cause for release 1.1's three open items (743 cells added against
300, 285 registers that sign-off's equivalence check left undecided, and the
ECO revision's crosstalk estimate at -48.5 ps): the base lane held no accept
gate. The own shares entered an early adder merged with D0 and V_sent and
the bus slot three late adders, so the only cut for a gate was the 478 share
bits, the patched synthesis built other adder trees than the edited
netlist, and the decode arrived late on paths with 37 to 66 ps to spare.

Revision 2 (commit c9db30e; the specification, Lane pipeline, Control, ECO
provisions and RTL freeze):

* each position sums its own lane's shares first (S_own, 10 bits) and passes
  S_own and its bus slot through ``dce_lane_accept_gate``, one AND cell a
  bit, a module that synthesis keeps whole: 200 gate cells a lane;
* the gate's enable is a register in each position, loaded at c3 beside the
  state and w that ECO 1 reads, from the new lane port ``share_refuse``;
* CTRL[1] REFUSE_SPILL in the top's registers reaches every lane through the
  share stages in the same cycle. A refusing row drops every share that it
  receives, which the dropped-dose counter already counts.

X is not changed. The synthesis script now writes kept modules flat with
their paths (commit 3e01075); X's netlist, layout, views and ECO 2 came out
byte-identical to release 1.1's (``final.def``, ``final.v``, the LEF and the
Liberty views of ``dce_x`` and of its ECO build, compared in the work
build).

Layout of revision 2
--------------------

First synthesis: 22,589 cells (22,073 in revision 1), 3,993 registers (+20),
3,131.9 um2 of cells (+65.7); synthesis's estimate met the clock by 1 ps (2
ps before), the S_own adder built faster than the merged tree was.

In the work build, each judged on the flow's extraction at SS:

=============================== ============ ============== =========================
form                            c3 to c4     enable paths   lane worst setup / hold
                                stage worst  (accept_q on)
=============================== ============ ============== =========================
revision 1 (run 12's lane)      +36.7 ps     (no gate)      +34.8 / +11.3 (sign-off)
revision 2, no reserve          +30.8 ps     +77.4 ps       +18.6 / +11.1 (flow)
revision 2, 100 ps reserve      +32.4 ps     +145.0 ps      +20.1 / +10.7 (flow)
=============================== ============ ============== =========================

Without a reserve the enable paths kept 77.4 ps: each accept register is an
RVT flop, and one INVx2 drove the position's 21 gate inputs. The steps that
repair timing (place, cts, route, xtalk) now time the paths from the 16
accept registers against the period less 100 ps (``apply_setup_reserves``,
``flow/dce_lane/setup.tcl``), which sign-off's constraints, the views, the
hand-off SDC and the ECO stage do not carry. The layout is otherwise that of
release 1.1. Sign-off of the work build's lane (checks without the bench)
gave setup +33.9 ps at SS, hold +10.7 ps at FF, 25,035 placed cells, 3,617.9
um2 of cells and 47.4% utilization; the top passed every timing and
physical check against the new lane views (its DRC took 2,137 s).

The own checks on the work build: flat timing setup +41.1 ps and hold
+9.2 ps at FF, skew 60.6 ps, insertion 421.4 ps; crosstalk estimate setup
+7.4 ps, hold +21.6 / +3.8 ps; the accept gate check passed in both
netlists, and its reserve read 151.5 ps plain and 119.0 ps under the
estimate.

ECO 1 attempts
--------------

ECO 1's RTL patch now changes the decode of the gate's enable alone
(``accept && (state != weak || w[7])``). Its edit script was written anew;
every attempt was made on the work build's base lane and judged by the ECO
stage's reports, sign-off's ``goals`` and ``equiv`` (``--only``, own
output folder) and ``make eco-check-crosstalk``:

===================================== ======= ====== =========== ============== =====
form                                  added   spares equiv       estimate setup kept
                                                     registers   (SS)
===================================== ======= ====== =========== ============== =====
decode from the nearest spares at any 60      43     3,997 of    -77.6 ps       no
distance; plain repair (margin 30)                   3,997
spares within 10 um, else new cells;  (41)    13                 -63.3 ps       no
repair under coupling added
buffer beside a decode register       64      10                 -21.0 ps       no
farther than 8 um, one at the gates
for more than 4 gate inputs; the
coupled repair with untouched nets
held did nothing
threshold swaps in place allowed in   74      10     3,997 of    +2.9 ps        yes
the coupled repair (1 swap, 10 cells)                3,997
===================================== ======= ====== =========== ============== =====

* The first form met plain timing (+21.8 ps on the enable paths) but the
  decode's registers are single-drive RVT flops up to 40 um from the gates
  they now reach, and coupling on those wires cost up to 100 ps.
* In the coupled repair the router's repair changed nothing while every net
  that the edits did not touch was held: the cells on the late paths could
  not even change threshold. Threshold swaps keep a cell's footprint, pins
  and place, so the stage now lets them happen on any cell but the clock
  network's before repairing its own cells with the base held.
* In every form ``cells_moved`` was 0 and sign-off's ``frozen`` passed; the
  kept form: 74 cells added (BUFx4f 31, NOR2 13, AOI21 12, INVx2 8, and 10
  from the repairs), 10 spares connected, 167 nets routed again.

Whole run
---------

In a clean clone at 015b988 with an empty build folder, ``make signoff
SIGNOFF_ARGS="--record -j 8"`` ran for 7,484 s and exited 2: the base's
three sign-offs and its own checks passed, then ``make eco-signoff`` stopped
at dce_eco.

============= ======== ============ ============ ====== ========= ========== ============
level         verdict  setup (SS)   hold (FF)    IR     mutants   cells      ECO added /
                                                                             moved
============= ======== ============ ============ ====== ========= ========== ============
dce_lane      PASS     +33.9 ps     +10.7 ps     0.50%  26 of 30  25,035
dce_x         PASS     +33.0 ps     +5.1 ps      0.47%  29 of 30  10,591
dce           PASS     +127.6 ps    +12.7 ps     1.49%  26 of 30  8,632
dce_lane_eco  PASS     +33.3 ps     +10.7 ps     0.50%  26 of 30  25,109     74 / 0
dce_x_eco     PASS     +33.8 ps     +5.1 ps      0.47%  29 of 30  10,608     17 / 0
dce_eco       FAIL     +127.6 ps    +12.7 ps     1.49%  24 of 30  8,632
============= ======== ============ ============ ====== ========= ========== ============

* X (base and ECO 2) came out byte-identical to run 12's: synthesized and
  final netlists, DEF and all views.
* The top was synthesized and laid out again (share_refuse and the CTRL
  bit): 5,133 cells after synthesis (5,120 in run 12), 8,632 placed (9,194),
  602 fewer buffers and inverters after repair; its crosstalk stage ended at
  +8.1 / +10.0 ps under coupling.
* The base's own checks all passed: flat timing setup +41.1 ps and hold
  +9.2 ps (FF), skew 60.6 ps, insertion 421.4 ps, SLVT 22.7 / 11.1 / 5.0%,
  scan shift of every chain (lanes 1,000 or 1,001 flops a chain), four-state
  reset, memory use, clock-pin slew, the crosstalk bound +41.1 / +9.2 ps and
  estimate +7.4 ps setup, +21.6 / +3.8 ps hold, the accept gate in both
  netlists, and its reserve 151.5 ps plain and 116.8 ps under the estimate.
* dce_lane_eco: 74 cells added, none moved, 167 nets routed again; the
  frozen base unchanged; sign-off's equiv proved 3,997 of 3,997 registers'
  next states (the ``tool:`` row of release 1.1 is gone). The own register
  proof passed too: 3,993 registers, 3,965 by the sweep, 26 cones by
  reordered BDDs and 2 by SAT.
* dce_eco failed ``mutants``: 24 of 30 caught (at least 85% asked); 29 other
  checks passed, ``levels`` and ``goals`` included. The ECO revision's own
  checks and its crosstalk checks did not run, as the make stopped there. Of
  the six survivors, four are the base top's (X's busy flag without reset,
  X's row parity inverted, a rotator index bit, and the residual read enable
  at the first pass, each without effect on the outputs or seen only by the
  own memory-use check), and two were faults that the revision's runs could
  have shown but did not, because the mixed case, which covers lane 3, does
  not run in the revision: 'trim == 6' stuck at 1 in the phase 2 limit of
  k = 52, and bit 6 of the far share inverted above 127 of loss in phase 1
  of k = 57.

The mutants
-----------

The revision's bench was made better three times; each form was judged by
sign-off's ``mutants`` alone on dce_eco (own output folder, the patched tree
of the commit, run 13's ECO layouts), and by the model, which tells whether a
case reaches the faulty value at all:

========= =============================================== ============== ====================
commit    ECO 1's case gains                              by the model   mutants (dce_eco)
========= =============================================== ============== ====================
04edb67   rows 50 to 62: dead senders around 52, through  52: command    24 of 30, the same
          lane 3, and at every odd position               109 at most;   two alive
                                                          57: D0 63
55cf8d4   the senders around 52 dead in all four rows     52: 239 at     25 of 30: k = 57
          2 + 16p, 57 dead in rows 6 + 16p, so that       most; 57:      caught, k = 52 alive
          their residuals pile up                         five losses
                                                          above 127
5bde8d6   52 itself dead in three rows of each chain b =  52: 248 to     26 of 30: both
          2 to 5 and good in the fourth                   366, six times caught
========= =============================================== ============== ====================

A pixel meets four beamlet rows, one a pass, so a row of the status map alone
gave each sender one pass of its dose, not the residual of four. The limit
mutant's note names the loop's text ('trim == 6'), but in sign-off's
elaborated netlist the comparison that it holds at 1 is the one for trim 2
(Cmax 247), so a command of 248 or more was needed at k = 52, not 234. Run
with sign-off's own mutant build and 5bde8d6's cases, the eco1 run failed on
that mutant at position 52 (247 for 255) and passed without it. The clean
makes started at 04edb67 and 55cf8d4 were stopped during the base's
sign-off, once these checks showed that their benches would not do; the
next record, run 14, is the make at 5bde8d6.
