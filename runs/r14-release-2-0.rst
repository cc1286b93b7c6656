Run 14: both revisions from a clean clone, release 2.0
======================================================

What this run decided: one ``make signoff`` in a clean clone at commit
5bde8d6, with an empty build folder, rebuilt both revisions of every level
from revision 2 of the lane and gave SIGNOFF PASS for all six
configurations, with every own check passing on both revisions, the
crosstalk checks included. Release 2.0 is that commit. The change, its
layouts and the ECO 1 attempts are in run 13's record
(``r13-lane-revision-2.rst``); this run differs from run 13 only in the ECO
revision's bench (commits 04edb67, 55cf8d4 and 5bde8d6).

Whole run
---------

In a clean clone at 5bde8d6 with an empty build folder, ``make signoff
SIGNOFF_ARGS="--record -j 8"`` exited 0 after 7,450 s: the base's three
sign-offs and its own checks, then ``make eco-signoff`` with the ECO
revision's three sign-offs, the own register proof, its own checks and its
crosstalk checks (``excerpts/signoff-*.txt``, ``excerpts/checks-*.txt``,
``excerpts/eco/``).

============= ======== ============ ============ ====== ========= ========== ============
level         verdict  setup (SS)   hold (FF)    IR     mutants   cells      ECO added /
                                                                             moved
============= ======== ============ ============ ====== ========= ========== ============
dce_lane      PASS     +33.9 ps     +10.7 ps     0.50%  26 of 30  25,035
dce_x         PASS     +33.0 ps     +5.1 ps      0.47%  29 of 30  10,591
dce           PASS     +127.6 ps    +12.7 ps     1.49%  26 of 30  8,632
dce_lane_eco  PASS     +33.3 ps     +10.7 ps     0.50%  26 of 30  25,109     74 / 0
dce_x_eco     PASS     +33.8 ps     +5.1 ps      0.47%  29 of 30  10,608     17 / 0
dce_eco       PASS     +127.6 ps    +12.7 ps     1.49%  26 of 30  8,632
============= ======== ============ ============ ====== ========= ========== ============

* Every level's final DEF and netlist are byte-identical to run 13's; X's,
  base and ECO, to run 12's (release 1.1).
* dce_eco's mutants: 26 of 30 caught with the revision's bench of 5bde8d6;
  its survivors are the four that the base top's draw leaves too (X's busy
  flag without reset, X's row parity inverted, a rotator index bit, the
  residual read at a row's first pass), none of which changes an output.
* dce_lane_eco: 74 cells added, 0 moved, 167 nets routed again, the frozen
  base unchanged, sign-off's equiv 3,997 of 3,997 registers; the own
  register proof 3,993 registers (3,965 by the sweep, 28 cones).
* Own checks, base: flat timing setup +41.1 ps, hold +9.2 ps (FF); skew
  60.6 ps, insertion 421.4 ps; SLVT 22.7 / 11.1 / 5.0%; scan shift, four-state
  reset, memory use and clock-pin slew pass; crosstalk bound +41.1 / +9.2 ps,
  estimate setup +7.4 ps and hold +21.6 / +3.8 ps; the accept gate in both
  netlists, its enables' setup +151.5 ps plain and +116.8 ps under the
  estimate (at least 100).
* Own checks, ECO revision: flat timing setup +41.2 ps, hold +9.2 ps; skew
  60.2 ps; SLVT 22.9 / 11.1 / 5.0%; scan shift and four-state reset pass;
  ECO 1's decode as the gates' enable in the patched synthesis and the
  routed lane; the enables' setup +67.4 ps plain and +14.3 ps under the
  estimate; crosstalk bound +41.2 / +9.2 ps, estimate setup +2.9 ps and hold
  +20.6 / +2.6 ps (release 1.1's revision: -48.5 ps setup).

``runs/signoff.csv`` as the make wrote it is committed with this record, and
the README's picture is this run's routed top.

Release
-------

In the same clone after the make, ``signoff run --release -j 8`` on each
configuration, one at a time (``excerpts/release-2.0/``), in the order below
as the session's time allowed:

============= ======== ======== ===========================================
configuration verdict  time     note
============= ======== ======== ===========================================
dce_lane      PASS     1,130 s  29 checks, ``record`` equal to the csv
dce_lane_eco  PASS     1,129 s  30 checks, ``record`` equal to the csv
dce           PASS     1,633 s  30 checks, ``record`` equal to the csv
dce_x         PASS     578 s    29 checks, ``record`` equal to the csv
============= ======== ======== ===========================================

dce_x_eco and dce_eco were not run in release mode in this session (X and ECO 2 are byte-identical to release 1.1's, whose dce_x and dce_x_eco passed release mode in run 12; dce_eco has run 14's SIGNOFF PASS only). Release 2.0 is commit 5bde8d6;
release 1.1 is commit abed4a8 and release 1.0 commit c28f5c5. The repository holds no tags: the README names each release by its commit.

``make handoff`` in the same clone wrote the views of both revisions (exit
0, 210 s). Between the revisions, the partitions' LEF abstracts are equal,
the pin order files differ only in their first line, which names the DEF
that they were read from, and the top's netlist and DEF are the same files.

CI (``.ci/run`` in a fresh clone with an empty HOME and build folder) passed
at 015b988 in 724 s and at 2588864, which adds the records, in 773 s.
