Top grid at half pitch
======================

Run 3 read 2.74% of static drop on VDD at X, against the top's 2.0% share.
The partitions take their supply only where the top's M7 straps cross their
M6 straps, and X draws 36.8 mW, of which its eight register files take 20 mW
of the analysis figure. We halved the pitch of the M7 straps (10.8 to 5.4 um)
and of the M8 straps (21.6 to 10.8 um), relaid the top (the partitions were
unchanged) and ran its sign-off again.

============== ============ ============
figure         run 3        run 4
============== ============ ============
IR drop, VDD   2.74%        1.49%
setup (SS)     +71.4 ps     +77.7 ps
hold (FF)      +12.7 ps     +7.7 ps
router DRC     0            0
placed cells   17,351 (run 4)
============== ============ ============

Lines from the report::

    PASS  ir           2 of 2 items passed, 623 s
    FAIL  mutants      1 of 2 items passed, 1020 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 2 set aside)
    SIGNOFF FAIL dce (not signed off): 27 passed; failed: mutants, levels

The gate-level runs pass since the partition checks arm after 16 cycles of
reset. The top's draw of mutants spans the whole hierarchy. Of its seven
survivors three sit in the lanes' delivery, Cmax table and phase 1, two in
X's staging parity and write rotator constants, one in X's busy reset, and
one in the lanes' first-pass read enable, which only saves power. They want
the same richer status maps as the lane's survivors, and a case that reads
the staging parity. ``levels`` fails because the lane has no passing run.
Line and branch coverage of the whole design are 98.8% and 97.1%.
