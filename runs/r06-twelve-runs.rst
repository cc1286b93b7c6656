Sign-off with the twelve bench runs
===================================

The bench grew to twelve runs: a second stall seed and a case with a dead, a
stuck-on and a weak beamlet at every position joined the trim case of run 5.
The partition checks' arming (commit aafdb24) had also changed RTL files since
the X run of run 3, so sign-off's ``levels`` check at the top no longer
accepted that run. We ran every level again, partitions first.

========= ======== ============ ============ ==================
level     verdict  setup (SS)   hold (FF)    mutants all/control
========= ======== ============ ============ ==================
dce_x     PASS     +33.0 ps     +5.1 ps      29 of 30 / 18 of 20
dce_lane  PASS     +38.7 ps     +9.4 ps      26 of 30 / 16 of 20
========= ======== ============ ============ ==================

The layouts are those of runs 3 and 4, since the netlists did not change.
The lane's first run of the twelve failed only because its pending row for
mutants no longer covered a failure::

    FAIL  mutants      2 of 3 items passed, 583 s
            fail pending/all: nothing fails under the pending row dce_lane:mutants:all: remove the row

We removed the row and ran it again::

    PASS  mutants      2 of 2 items passed, 522 s
    SIGNOFF PASS dce_lane: 27 passed

Survivors that stay in the lane's draw: three compares and constants of the
Cmax table, and the reset term of the status RAM wrapper's enable gate, which
acts only before the reset reaches the lane.

The top's run then found both partitions passed. Its ``levels`` check failed
only on the stale pending row for it, which was taken out, and mutants rose
to 25 of 30 (83.3%, at least 85%), which stays open::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
    FAIL  levels       2 of 3 items passed, 0 s
            fail pending/*: nothing fails under the pending row dce:levels: remove the row

Top figures of this run: setup +77.7 ps, hold +7.7 ps, IR drop 1.49%, every
other check passed.

A last run of the top, with the stale row gone, gave the open verdict::

    SIGNOFF OPEN dce (not signed off): 28 passed; open: mutants
