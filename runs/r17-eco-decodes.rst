Run 17: the ECO decodes from new cells, release 2.1
====================================================

Run 16's clean make gave release 2.1 with the ECO revision's crosstalk
estimate missing setup on both ECOs' decodes, each built from the spare
groups' cells: ECO 1's accept enables by 33 to 36 ps, and ECO 2's pass
decode in X by 74.6 ps (run 16's record). This run reads the cause, tries
the fix on a dev copy of run 16's build, makes it (commit 06a3ea4), and
rebuilds both revisions in a clean make. The base revision does not change.

Cause
-----

The spares are RVT single-drive cells (INVx1, NOR2x1, NAND2x1, AOI21x1),
placed at synthesis's spare sites, and both decodes sit on paths that hold
no setup reserve under coupling. In X, ECO 2's worst path under the flat
estimate runs from ``u_staging.row_pass[0]`` (206 ps clock-to-output with
four loads) through a spare inverter (101 ps) and a spare NAND2 (35 ps)
into the buffer tree and the base's share logic; in the lanes, ECO 1's
decode reads ``state_out[1:0]`` and ``fraction_out[7]`` through spare NOR2,
AOI21 and INV cells. X's ECO stage had no repair of its own; the lane's
coupled repair ended at -40.2 ps, with the base cells held.

Trials
------

On a dev copy of run 16's build (its base layouts, ECO layouts and
parasitics), with the ECO stage run again through the make's ``ECO_DIR_ecoN``
settings, which point an ECO at another folder of edits:

==== ======================================== ======================== ========================================
#    change                                   partition alone under    flat estimate (ECO revision)
                                              coupling
==== ======================================== ======================== ========================================
1    X's ECO repair on, spares as before      X: -106.8 to -48.1 ps,   --
                                              then stalled
2    ECO 2's decode from new SLVT cells       X: -3.0 ps, on a base    ECO 2's worst path +115.0 ps (-74.6 in
     (INVx3, NAND2x2, NOR2x2; buffers BUFx4   path to a port           run 16); setup -73.7 ps (SI pins);
     and BUFx6f in SLVT), X's repair on                                accept enables -35.4 ps
3    as 2, and ECO 1's decode from new SLVT   lane: -3.8 ps (-40.1 in  setup -73.8 ps, on the SI pins alone;
     cells (NOR2x1, AOI21x1, INVx2), no spare run 16)                  accept enables +23.3 ps
==== ======================================== ======================== ========================================

With trial 3, ``make eco-checks`` and the register proof of the ECO lane
passed, and so did sign-off's equiv, rtl, frozen, slack and electrical
checks of dce_lane_eco and dce_x_eco (``--only``, their goals check
counting the figures that such a run does not measure as errors). ECO 1
takes 70 new cells and no spare, ECO 2 26 and no spare, each within 300.

Commit 06a3ea4 makes trial 3: ECO 1's edits take no spare
(``use_spares 0``), ECO 2's take new cells for the decode and its
inverter, and X's ECO stage repairs under coupling as the lane's does. The
specification's ECO provisions say so. The spares stay tied for a later
metal-only change.

The clean make
--------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran in a fresh clone at commit
06a3ea4 with an empty build folder, and ended with exit 2 after 6,164 s, on
the crosstalk estimate of both revisions and the open sign-off items
(excerpts in ``excerpts/run17/``). The base revision's final DEFs (lane, X
and top) are byte for byte run 16's, and so are the reports of the base's
own checks (``excerpts/run16/checks-*``; the clock gate bench's differs only
in its run times).

============= ======= ==================================================
configuration verdict open items and notes
============= ======= ==================================================
dce_lane      OPEN    mutants 24 of 30 (bar 26), as in run 16
dce_x         PASS
dce           OPEN    mutants 25 of 30; levels, open on the lane's row
dce_lane_eco  OPEN    mutants, as dce_lane; ECO 1: 70 cells added, no
                      spare, none moved; equivalence passes
dce_x_eco     PASS    ECO 2: 26 cells added, no spare, none moved
dce_eco       OPEN    mutants and levels, as dce
============= ======= ==================================================

The register proof of the ECO lane passed, and every own check of the ECO
revision passed but the crosstalk estimate's setup, which now fails on the
same paths as the base's, the func setup from the scan inputs into the SI
pins of X's chains:

=================================== ====================== ======================
own check, ECO revision             run 16                 run 17
=================================== ====================== ======================
crosstalk estimate setup (SS)       -74.6 ps (ECO 2's      -73.6 ps (scan_in[1]
                                    decode in X)           into X's chain)
crosstalk estimate TNS              -4,315.9 ps            -223.4 ps
accept enables under the estimate   -36.1 ps (not met)     +23.3 ps
accept enables, plain (at least 0)  +57.8 ps               +81.9 ps
crosstalk estimate hold SS / FF     +26.9 / +8.6 ps        +26.9 / +8.6 ps
crosstalk bound setup / hold        +31.9 / +2.7 ps        +32.2 / +2.7 ps
flat timing, setup SS / hold FF     +37.4 / +10.7 ps       +37.7 / +10.7 ps
=================================== ====================== ======================

ECO revision, run 16 against run 17 (sign-off; power in the traffic window
from the window runs on run 17's layouts, in a clone at commit 2b57940 whose
build folder is this make's; setup and idle as the complement):

=========================== ============ ============ ============ ============ ============ ============
figure                      lane run 16  lane run 17  X run 16     X run 17     top run 16   top run 17
=========================== ============ ============ ============ ============ ============ ============
ECO cells added / spares    56 / 15      70 / 0       21 / 5       26 / 0       --           --
placed cells                25,413       25,427       10,671       10,676       9,554        9,554
cell area (um2)             3,649.9      3,651.2      1,689.7      1,690.7      1,303.8      1,303.8
utilization                 47.63%       47.64%       44.43%       44.44%       --           --
SLVT (census)               21.9%        21.9%        11.3%        11.5%        5.4%         5.4%
power, whole (mW)           12.44        12.44        27.88        27.88        81.81        81.81
                                                                                (chip)       (chip)
power, traffic window (mW)  33.11        33.11        75.31        75.31        214.69       214.70
power, setup and idle (mW)  9.57         9.57         21.29        21.30        63.37        63.38
setup at SS (ps)            +36.7        +36.7        +30.2        +30.2        +43.3        +43.3
hold at FF (ps)             +11.2        +11.2        +10.6        +10.6        +13.5        +13.5
=========================== ============ ============ ============ ============ ============ ============

Release mode and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone after the make, ``signoff run --release -j 8`` on the
three ECO configurations, one at a time (``excerpts/run17/release-*.txt``);
the base configurations' release runs are run 16's, on the same layouts.
Release mode fails an open item, so the two that the make left OPEN fail on
the same rows; nothing else failed, and each record check found the figures
equal to ``runs/signoff.csv`` as the make wrote it.

============= ======== ======== ===============================================
configuration verdict  time     failed (open in the make)
============= ======== ======== ===============================================
dce_x_eco     PASS     445 s    30 checks passed
dce_lane_eco  FAIL     760 s    mutants (24 of 30); 29 others passed
dce_eco       FAIL     1,303 s  mutants (25 of 30), levels (the lane); 29
                                others passed
============= ======== ======== ===============================================

``make handoff`` in the same clone then wrote the views of both revisions
(exit 0, 118 s). Between the revisions, the partitions' LEF abstracts are
equal, their pin order files differ only in the first line, which names the
DEF that they were read from, and the top's netlist and DEF are the same
files. The README's picture, this make's routed top, is run 16's file.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit
9a04503, which holds this record's first revision (exit 0 after 606 s).

Not run or not met
~~~~~~~~~~~~~~~~~~

* The base revision's release-mode runs are run 16's: its layouts are the
  same files, and this run did not run them again.
* Every open item of run 16 stays open but the ECO decodes' crosstalk: the
  mutant bars of the lane and the top, the lane's utilization, and the
  crosstalk estimate of both revisions on the func setup into X's SI pins
  (and, among functional paths of the base, ``raster_valid`` into X's
  partition clock gate, -15.9 ps in run 16's scratch session).

After the run, commit e9bb3ad dropped ECO 2's unused list of spares taken
and rewrapped a comment of ECO 1's edits. The ECO stage rebuilt from those
edits on a copy of this make's build gave final DEFs of both ECO partitions
byte-identical to this make's, so this run's figures hold for it.
