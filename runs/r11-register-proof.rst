Run 11: an own register proof for ECO 1, a crosstalk estimate, both revisions again
===================================================================================

What this run decided: sign-off's equivalence check cannot decide ECO 1's
restructured sums at any patience, so that item became a ``tool:`` row and
an own register proof stands in for it; the crosstalk check gained an
estimate by timing windows beside its bound; and a clean clone rebuilt both
revisions, the base by ``make signoff`` at commit 87d3871 and the ECO
revision by ``make eco-signoff`` at c9be9d0 (the first stopped at the new
proof's make rule, which c9be9d0 mends).

ECO 1's undecided registers
---------------------------

Sign-off's ``equiv`` on dce_lane_eco left 285 of 3,977 registers undecided
in runs 9 and 10 (275 of the accept stage, ``limited_c4`` and
``balance_c4`` of the 16 positions, and 10 of ``u_dropped.delivered_c6``).
Read from its folder in run 10's clone: the check writes one miter of the
routed netlist against ``files.synth`` and gives every point at most 50,000
SAT conflicts (its ``abc.log.cmd``); ``patience`` lengthens time-outs and
not that limit, which is why patience 4 changed nothing in run 9. Probes on
that miter, outside sign-off:

* The 285 points are the only outputs that are not constant. At 5,000
  conflicts a point none was decided but one.
* Two points run alone were proved with 121,121 and 289,366 conflicts (5.0 and
  15.9 s); eight others were still running after two and a half minutes when
  stopped.
* BDDs with dynamic reordering decided 284 of the 285 in 12 minutes on eight
  cores; the last, a high bit of ``delivered_c6`` (a sum of 16 bytes), was not
  built in 10 minutes.

Tried and not kept:

* The patched RTL with the gated shares as kept nets, so that synthesis would
  start its adder trees at the gates as the ECO netlist does: 22,875 cells
  after synthesis (22,715 before), and sign-off's ``equiv`` (``--only``) left
  282 registers undecided, the same kinds.
* The project's equivalence proof of the ECO netlist against the patched RTL
  with a budget of 5,400 s on eight threads: no answer (exit 2) after 469 s,
  as in run 9. A run of the same tool netlist against netlist, the patched
  synthesis against the ECO netlist with registers paired by name, ended the
  same way after 7 s: 320 points not decided, with the spare flops pairing
  with none.

So the check's own limit, not the design, leaves the points open: the row in
``signoff/pending`` now starts with ``tool:``, and an own check stands in.

The own register proof
~~~~~~~~~~~~~~~~~~~~~~

``scripts/register_proof.py`` (``make eco-register-proof-dce_lane``, run by
``make eco-signoff`` after the lane's sign-off) reads both netlists with the
standard cells' Liberty functions at SS and keeps registers, clock gates and
SRAMs as boxes whose pins become ports (Yosys: ``read_liberty``, ``flatten``,
``expose -evert``). Registers pair by instance name; the netlist's 8 spare
flops pair with none and are listed as such; taps, fill and decap cells,
which have neither function nor connection, are removed. The miter compares
the next state at each register's D pin, with each register's state one
shared input (a QN output reads its complement), ports and box outputs of
equal names shared, and ``scan_en`` held at 0. Each output is proved by a
SAT sweep of the whole miter (ABC ``&fraig``), then, in its own cone, by SAT
at 20,000 conflicts, BDDs with reordering, BDDs in the miter's input order
by bit index (which keeps wide sums small), and SAT without a practical
limit, each with a time-out. A difference, an undecided cone, a reference
register missing from the netlist, an unpaired netlist register that no
pattern lists, or a tool that fails, fails the proof. It does not judge
clocks, resets, scan or the boxes' inputs, which sign-off's check decided.

Trials on run 10's lane, whose layouts equal this run's:

====================================== ======= =====================================================
netlist against the patched synthesis  verdict figures
====================================== ======= =====================================================
ECO 1's routed netlist                 PASS    3,973 registers paired; 3,692 by the sweep; of 281
                                               cones, 14 by SAT, 266 by reordered BDDs, 1
                                               (``delivered_c6[7]``) by BDDs by bit index; 8.8 min
                                               on 7 jobs
the base's routed netlist (no ECO)     FAIL    16 accept-stage registers differ (``balance_c4`` and
                                               ``limited_c4`` of positions 0 and 10), found by SAT
                                               at 20,000 conflicts; the proof then stops (041a404);
                                               3.5 min
====================================== ======= =====================================================

Earlier forms of the script (BDDs before SAT) gave the same PASS in 8.2 and
8.3 minutes; the first, with reordered BDDs and SAT alone, had not decided
``delivered_c6[7]`` after three minutes, which BDDs in bit order then did
in 15 s. On the base netlist the BDD-first forms spent up to 15 minutes a
cone on functions that differ, so SAT at a low limit now goes first, and the
stop after 16 differences (commit 041a404, after this run's make) ends a
failing proof early; it changes nothing in a passing one, and the ECO lane
passed again with it (9.4 minutes on 7 jobs).

Crosstalk: an estimate by timing windows
----------------------------------------

The router's timer has a mode that delays late edges and hastens early ones
by each net's coupled share of wire and by the neighbours whose timing
windows meet it (its sign-off aim with coupling 2; the tool include's
``CROSSTALK_TIMER_SETUP``, with every other part of the aim held neutral).
Before it was used, the same setup with coupling 1 was run on run 10's
layouts and gave the plain flat timing's figures to the hundredth of a ps
(setup +38.87 and hold +20.22 ps at SS, setup +310.71 and hold +4.87 ps at
FF), which shows the other parts neutral. ``make check-crosstalk`` now runs
it on every net of all levels, clock nets included, beside the bound.

Run 11's ``make check-crosstalk`` (``excerpts/checks-crosstalk.txt``; the
layouts are run 10's, and the bound's figures are the same):

============================= ============ ============= =====================================
measure                       setup at SS  hold at SS/FF worst ends
============================= ============ ============= =====================================
bound (top coupling x2 / x0)  -33.6 ps     -1.25 ps (FF) ``u_regs.status_pos`` to the share
                                                         stages; scan hop and ring inputs
estimate by timing windows    -16.0 ps     -20.6 / -37.3 lane phase 2 paths (setup); the
                              (TNS -638)   ps            ``ring_in_data`` ports (hold)
============================= ============ ============= =====================================

What the estimate's paths show:

* Setup: the worst ends are inside the lanes, phase 2's delivery
  (``g_position[4].u_phase2.fraction_c4[1]`` to ``delivered[5]`` of lane 3,
  -16.0 ps), where the flat extracted timing has +38.9 ps at worst. The
  clock tree itself moves: the launch leaf's edge comes later and the
  capture leaf's earlier than extracted (36 ps of the spread is given back as
  reconvergence pessimism), and data stages slow, the launching flop's
  clock-to-output to 205 ps. The top's paths that fail the bound meet under
  the estimate, with less to spare: from ``u_regs.status_pos`` to the share
  stages +37.6 ps (+229.6 extracted), and from ``u_reset.core_hold2_n`` +35.0
  ps at worst (+148.1 extracted to the same end), read in separate sessions
  of the same setup with ``report_checks -from``.
* Hold: the three ``ring_in_data`` ports miss by 10 to 37 ps (+8.0 ps
  extracted at FF on the worst). The ring clock's leaves spread under
  coupling, the capture leaf 23 ps after the launch reference at FF, and the
  capture flop's hold requirement grows with its slower clock edge. The other
  hold misses at FF are -2.7 ps on a scan hop in a share stage and -1.2 ps
  at the lanes' register file inputs.

Neither measure is met, and neither is a sign-off item; curing the
estimate's misses would take the base layouts (the lanes' phase 2, the ring
clock's leaves and input hold at the top), which this run did not change.

Whole run
---------

In a clean clone with an empty build folder: ``make signoff SIGNOFF_ARGS=
"--record -j 8"`` at 87d3871 built and signed off the base (exit 2 after
4,181 s, at the ECO proof's make rule), then ``make check-crosstalk``; after
c9be9d0, ``make eco-signoff`` with the same arguments in the same clone,
whose layouts and synthesis were kept (their stamps were equal).

Base revision: all three levels SIGNOFF PASS with run 10's figures, and
every own check passed with byte-identical reports
(``excerpts/signoff-*.txt``, ``excerpts/checks-*.txt``):

========= ======== ============ ============ ====== ========= ==========
level     verdict  setup (SS)   hold (FF)    IR     mutants   cells
========= ======== ============ ============ ====== ========= ==========
dce_lane  PASS     +38.7 ps     +9.4 ps      0.50%  26 of 30  24,526
dce_x     PASS     +33.0 ps     +5.1 ps      0.47%  29 of 30  10,591
dce       PASS     +129.7 ps    +4.9 ps      1.49%  26 of 30  9,055
========= ======== ============ ============ ====== ========= ==========

ECO revision (``make eco-signoff`` at c9be9d0, exit 0 after 3,791 s): the
ECO stage, views and tree were kept, and every figure equals run 10's:

============= ======== ============ ============ ====== ========= ====== ======= ==========
level         verdict  setup (SS)   hold (FF)    IR     mutants   added  moved   nets
                                                                                 rerouted
============= ======== ============ ============ ====== ========= ====== ======= ==========
dce_lane_eco  OPEN     +10.1 ps     +8.7 ps      0.50%  26 of 30  737    0       1,126
dce_x_eco     PASS     +33.8 ps     +5.1 ps      0.47%  29 of 30  17     0       34
dce_eco       OPEN     +129.7 ps    +4.9 ps      1.49%  26 of 30  0      0
============= ======== ============ ============ ====== ========= ====== ======= ==========

* dce_lane_eco is open on its two pending rows, ``goals`` (737 cells added,
  at most 300) and ``equiv`` (the same 285 registers undecided, now the
  ``tool:`` row), and passes the 27 other checks.
* The own register proof, run by the make after the lane's sign-off,
  passed: 3,973 registers, 3,692 by the sweep, 281 cones (14 by SAT, 266 by
  reordered BDDs, 1 by BDDs in bit order) (``excerpts/eco/register-proof.txt``;
  the failing trial on the base netlist is
  ``excerpts/eco/register-proof-base-netlist.txt``).
* dce_x_eco passes all 29 checks; dce_eco passes every check but ``levels``,
  which waits on the lane's run.
* Own checks on the revision (``make eco-checks``): all pass, with reports
  byte-identical to run 10's (``excerpts/eco/``): flat setup +10.01 ps and
  hold +4.87 ps, skew 74.57 ps, insertion up to 410.8 ps at SS.

``runs/signoff.csv`` as the make wrote it equals run 10's.

After the run
-------------

A reading of this session's change found that the proof's check on the
cells it removes (taps, fill, decap: none may have a connection) could not
fail: its selection expanded to no wire. Commit after 55741e6 mends it; on a
small netlist with a filler cell that drives a net the new check stops
Yosys (exit 1), and with a tap cell without connections it passes. The
proof on run 11's ECO lane passed again with it (3,973 registers, the same
engines' counts, 10.2 minutes on 8 jobs). The README's picture, made from
run 11's top by the Makefile's rule, is byte-identical to the committed one.
