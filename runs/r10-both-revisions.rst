Both revisions from one clean make signoff
==========================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` in a fresh clone at commit
c28f5c5, with an empty build folder (a link to a new cache folder): the base
revision (synthesis, layout, views, sign-off of dce_lane, dce_x and dce, then
``make checks``), then the ECO revision (``make eco-signoff``: patched tree
and synthesis, the ECO stage on the base's routed databases, sign-off of
dce_lane_eco, dce_x_eco and dce_eco, then ``make eco-checks``). Layouts at 8
threads. Commits after c28f5c5 change records and documents, except one
that folds the timing-session recipe of the own checks and the crosstalk
bound into one make function and tidies the crosstalk script: in run 10's
clone it gave the same flat timing, clock tree and crosstalk figures, the
same scaled SPEF byte for byte, and still failed flat timing on a 600 ps
clock.

Two earlier starts at caee156 and 5c1c661 were stopped by hand before any
sign-off verdict (the first for a stale pending row, the second because a
stopped sign-off of the first had written into the new build folder).

Base revision
-------------

All three levels SIGNOFF PASS, and every own check passed
(``excerpts/signoff-*.txt``, ``excerpts/checks-*.txt``). The layouts and
figures equal run 8's, as the base's inputs did not change:

========= ======== ============ ============ ====== ========= ==========
level     verdict  setup (SS)   hold (FF)    IR     mutants   cells
========= ======== ============ ============ ====== ========= ==========
dce_lane  PASS     +38.7 ps     +9.4 ps      0.50%  26 of 30  24,526
dce_x     PASS     +33.0 ps     +5.1 ps      0.47%  29 of 30  10,591
dce       PASS     +129.7 ps    +4.9 ps      1.49%  26 of 30  9,055
========= ======== ============ ============ ====== ========= ==========

Own checks: flat setup +38.87 ps and hold +4.87 ps, skew 74.77 ps and
insertion up to 410.7 ps at SS, SLVT 22.6 / 11.1 / 6.8%, scan shift of all
five chains (5,038 to 5,043 flops on core_clk, 85 on ring_clk), four-state
reset (339 core and 24 ring cycles, no unknown sample), memory use, and
clock-pin slew (no SDC sets a limit). Top power 107.67 mW (an estimate: the
SRAM views are typical only).

ECO revision
------------

The ECO stage gave the figures of run 9's record for attempt 6 of ECO 1
(737 cells, ``spill_*_in`` at +15.3 ps in the flow against +37.0 ps in the
base) and for ECO 2 (17 cells, 5 spares):

============= ======== ============ ============ ====== ========= ====== ======= ==========
level         verdict  setup (SS)   hold (FF)    IR     mutants   added  moved   nets
                                                                                 rerouted
============= ======== ============ ============ ====== ========= ====== ======= ==========
dce_lane_eco  OPEN     +10.1 ps     +8.7 ps      0.50%  26 of 30  737    0       1,126
dce_x_eco     PASS     +33.8 ps     +5.1 ps      0.47%  29 of 30  17     0       34
dce_eco       OPEN     +129.7 ps    +4.9 ps      1.49%  26 of 30  0      0
============= ======== ============ ============ ====== ========= ====== ======= ==========

* dce_lane_eco is open on its two pending rows and passes every other check,
  frozen, rtl, gatesim, bench and mutants among them: ``goals`` (737 cells
  added, at most 300) and ``equiv`` (285 of 3,977 registers undecided, the
  same points as in run 9). Placed cells 25,263.
* dce_x_eco passes all 29 checks.
* dce_eco passes every check but ``levels``, which waits on the lane's run.
  Its mutants now pass: 26 of 30 with the revision's new trims case (the four
  survivors are those of the base), where run 9 had 25 and an
  ``--only bench,mutants`` trial of the first repair (w with bit 7 in every
  row) had 24; the pending row for it went before this run.
* Own checks on the revision (``make eco-checks``, ``excerpts/eco/``): all
  pass. Flat setup +10.01 ps (the lane's ECO paths), flat hold +4.87 ps, skew
  74.57 ps and insertion up to 410.8 ps at SS, SLVT lane 24.7% / X 11.1% /
  top 6.8%, scan shift of every chain on the ECO netlists, four-state reset.

The make exited 0 after 8,023 s (134 minutes).

Crosstalk bound at the top
--------------------------

No timer on this machine computes crosstalk delay, and the top's layout does
without the router's buffering against it (run 7). ``make check-crosstalk``
bounds it: flat timing in func with the coupling capacitance of every top
signal net counted twice at SS (each neighbour switching against the net, for
setup) and not at all at FF (each switching with it, for hold), all nets at
once, clock nets and the partitions' parasitics as extracted. 309,230
coupling entries of the top's SPEF were scaled, 12,636 on its 196 clock nets
held.

Result (``excerpts/checks-crosstalk.txt``): the bound is not met.

=============================================== ======== ========== ==========
path (func)                                     check    extracted  bound
=============================================== ======== ========== ==========
``u_regs.status_pos[2]`` to                     setup SS +229.7 ps  -33.6 ps
``u_share_stage3.cfg_status_pos[2]``
the same to ``u_share_stage2``                  setup SS +229.6 ps  -33.6 ps
``u_reset.core_hold2_n`` to                     setup SS +223.6 ps  -3.1 ps
``u_regs.dropped_shadow_q[110]``
``u_share_stage3.share_dose[18]`` to            hold FF  +12.8 ps   -1.0 ps
``u_share_stage2.share_dose[25]`` (scan input)
``ring_in_data[2]`` to the ring node            hold FF  +8.0 ps    -1.3 ps
``ring_in_data[1]`` to the ring node            hold FF  +16.1 ps   -0.4 ps
=============================================== ======== ========== ==========

Every other path meets the bound (setup TNS -70.3 ps over the three ends
above, hold TNS -2.7 ps). What was read, and what it says:

* The two status paths and the reset-hold path lose 250 to 263 ps when their
  coupling doubles: they are long top wires driven by small cells (INVx1 to
  INVx3 at R, 70 to 160 ps a stage, with stage slews near 100 ps), so most of
  their delay is coupling. Both sources are quasi-static: ``status_pos`` is a
  configuration register that the ring writes only while the engine is
  stopped (the interface specification refuses status writes while it
  runs), and ``core_hold2_n`` changes only at reset release. Neither is given
  an exception here, and the bound is not met on them.
* The hold ends lose 9 to 16 ps when the coupling of their data nets goes:
  a scan hop, whose launching flop drives its net faster, and the ring's
  input ports, the ends that also carry the port-budget reference of the
  specification's Hold margins section.
* A trial on run 8's top with a 60 ps slew target for repair at placement
  and global route (not kept) made the bound worse (setup -40.9 ps): repair
  strung more buffers on the reset-hold fanout, and each still saw the same
  coupling.

The bound is pessimistic by design (every neighbour of every net switching
the wrong way at once, Miller factor 2 and 0). A timer with crosstalk delay
would give the real figures; none is on this machine (run 11's record
corrects this: the router's timer times coupling by timing windows, and
the check now runs it too). The check stays out of
``make checks`` and its result stands as an open item.

Release bars
------------

After the make, ``signoff run signoff/NAME.toml --release -j 8`` in the same
clone, one configuration at a time, each with its own ``--out``. ``record``
then compares the figures with ``runs/signoff.csv`` as the make wrote it.
The verdict lines are in ``excerpts/release-*.txt``.

============= ============ ==================================================
configuration verdict      time
============= ============ ==================================================
dce_lane      PASS         937 s, 29 passed (record 17 of 17)
dce_x         PASS         575 s, 29 passed
dce           PASS         1,683 s, 30 passed
dce_x_eco     PASS         678 s, 30 passed
============= ============ ==================================================

dce_lane_eco and dce_eco were not run with ``--release``: they have open
items on ``signoff/pending``, and the release bars allow none.

The hand-off views of both revisions (``make handoff``) were built in the
same clone after the make, with exit 0: both partitions' LEF abstracts and
pin order files equal between the revisions, and the ECO top's database and
netlist are the base top's files; the lane's SS Liberty differs on the
``spill_*_in`` inputs by up to 41 ps and on 7 ``spill_west_out`` bits by up
to 14 ps.
