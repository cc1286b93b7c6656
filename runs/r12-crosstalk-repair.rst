Run 12: crosstalk repair in the layout, both revisions again, release 1.1
=========================================================================

What this run decided: each routed level now has its setup and hold
repaired under coupling by timing windows before the final step (the
``xtalk`` stage), which meets both own crosstalk measures across all levels
where run 11 missed them; a clean clone rebuilt both revisions with it by
one ``make signoff`` at commit abed4a8; the base is signed off again and
released as 1.1.

The stage
---------

Sign-off times without crosstalk, and so did every layout step. Run 11's
estimate (the router's timer delaying late edges and hastening early ones by
each net's coupled share of wire and by the neighbours whose timing windows
meet it) found setup -16.0 ps on lane phase 2 paths and hold -37.3 ps at FF
on the ring input ports, and the bound (top coupling counted twice for
setup, not at all for hold) -33.6 / -1.3 ps.

``flow/steps/xtalk.tcl`` loads the routed database, extracts, turns that
timer on (the tool include's ``CROSSTALK_TIMER_SETUP``) and repairs in
rounds: setup with a margin of 10 ps and hold of ends that miss by a margin
of 10 ps, by sizing and adding cells only (no cell moved, no logic rebuilt,
no gate copied; the router's options for that come from its settings file).
New and resized cells are legalized while all others are held, and only the
nets on a changed cell or whose connections changed lose their wires and are
routed again, incrementally. Each round is timed on a new extraction; the
rounds end when setup and hold meet under coupling, when a round changes
nothing, or after three. The timer is then turned off (``CROSSTALK_TIMER_OFF``:
the router keeps its setting in the database, and the later steps and the
partitions' timing views time without coupling, as sign-off does). The
final step reads this stage's database; an ECO stage's final step still
reads the ECO stage's.

Each level is repaired in its own view: a partition with its port budgets,
the top with the partitions' views. What that view cannot see is judged by
``make check-crosstalk`` on all levels flat, which is now part of ``make
checks``.

Trials
------

In a work clone on run 11's databases, each judged by ``make
check-crosstalk`` (and the plain flat timing) after a layout of all levels:

==================================== ==================== ======================== =====
form                                 estimate setup (SS)  estimate hold SS / FF    kept
==================================== ==================== ======================== =====
margins 5 / 5 ps, hold padding as    not judged           (288 hold cells in the   no
the level sets it                                         lane for 17 ends)
margins 10 / 5, hold repair of       +8.6 ps              +13.3 / -10.7 ps         no
missed ends only                                          (ring inputs)
margins 10 / 10, ring_clk hold       +12.9 ps             +21.6 / +0.5 ps          yes
uncertainty 40 ps at the top;
rounds end when timing meets
as the last, rounds end at the       -92.0 ps             +24.8 / +6.8 ps          no
margins instead
==================================== ==================== ======================== =====

The bound gave +41.7 / +2.4, +30.9 / +4.3 and +41.7 / +10.5 ps (setup / hold)
in the last three forms, and the plain flat timing of the kept form setup
+41.7 ps and hold +9.2 ps at FF (run 11: +38.9 / +4.9 ps).

* Hold padding: the lane's policy pads ends that already meet the margin;
  under a timer that already holds coupling that pays for crosstalk twice,
  so the stage repairs only ends that miss.
* The ring inputs: the top's own view, under coupling, gave the ring input
  registers a hold requirement of about 13 to 15 ps at FF; the flat
  estimate of all levels gave the same registers, with the same extracted
  wires and the same data and clock slews, 33 ps. With the top's wires read
  from the check's own extraction the top's view still gave 14.7 ps, so the
  gap lies in the flat context, not in the extraction. The top therefore
  gives ring_clk a hold uncertainty of 40 ps (the SDC's 8 and 32 more) for
  the repair alone; delay at these inputs costs nothing at the ring clock's
  10 ns period. The ends went from -10.7 to +26.7 ps and more.
* Rounds to the margins: X met under coupling with +0.6 ps for setup and
  hold, and repairing it to its margins added 27 cells, two of them delay
  cells on ``scan_in[1]``, whose func-mode path into X then missed setup by
  92 ps in the flat estimate (X's budget for ``scan_in`` is 400 ps; the top
  delivers it later). A level that meets under coupling is now left as it
  is, and X is byte-identical to run 11's (``final.def``, ``final.v`` and its
  views).
* Before the stage's first use, the route step's detailed-route loop, the
  ECO stage's legalization of chosen cells and the extraction for timing
  became procedures of ``flow/lib/common.tcl``; the lane's routed database
  after that change was byte-identical to run 11's, and so were all levels'
  final layouts and the ECO lane after the router's options moved into its
  settings file.

The ECO revision is not repaired under coupling: its ECO stage repairs the
new cells on plain timing, within the frozen base. In the work clone its
estimate missed setup by 48.5 ps on ECO 1's accept paths
(``u_phase1.state_out`` to ``u_phase2.limited_c4``), hold +21.7 / +0.2 ps;
``make eco-check-crosstalk`` reports it and ``make eco-signoff`` does not
hold the revision to it.

Whole run
---------

In a clean clone at abed4a8 with an empty build folder, ``make signoff
SIGNOFF_ARGS="--record -j 8"`` exited 0 after 7,091 s: the base's three
sign-offs and its own checks, then ``make eco-signoff``. ``make
eco-check-crosstalk`` followed in the same clone (exit 2, below).

The stage in this run, as in the work clone (the layouts are byte-identical
to its last form):

========= ====== ======= ========= ============ ============== ==============
level     rounds added   resized   nets routed  under coupling  under coupling
                                   again        before          after
========= ====== ======= ========= ============ ============== ==============
dce_lane  1      76      283       1,211        -28.6 / -2.2   -6.7 / +10.1
dce_x     0      0       0         0            +0.6 / +0.6    (no repair)
dce       3      202     134       656          -90.0 / -50.6  +3.4 / +10.1
========= ====== ======= ========= ============ ============== ==============

(rounds that changed cells; setup / hold in ps, each level in its own view.
In the lane, the ``ontime_valid`` output stayed at -6.7 ps against its port
budget and one register end, ``u_dropped.dropped[31]``, at -4.4 ps; the
second round found no move and changed nothing. The flat estimate, with the
lanes under the top's clock tree, meets setup by 12.9 ps. The router left no
DRC violation in any round.)

Base revision: all three levels SIGNOFF PASS (``excerpts/signoff-*.txt``):

========= ======== ============ ============ ====== ========= ========== ============
level     verdict  setup (SS)   hold (FF)    IR     mutants   cells      run 11
========= ======== ============ ============ ====== ========= ========== ============
dce_lane  PASS     +34.8 ps     +11.3 ps     0.50%  26 of 30  24,602     +38.7 / +9.4,
                                                                         24,526
dce_x     PASS     +33.0 ps     +5.1 ps      0.47%  29 of 30  10,591     the same
dce       PASS     +139.0 ps    +13.0 ps     1.49%  26 of 30  9,194      +129.7 / +4.9,
                                                                         9,055
========= ======== ============ ============ ====== ========= ========== ============

The lane gave 3.9 ps of plain setup slack for the coupled paths' repair. The
top was synthesized and laid out again, as its inputs include the lane's
views (5,120 cells after synthesis, 5,115 before). Own checks (``make
checks``, ``excerpts/checks-*.txt``), all pass: flat timing setup +41.7 ps
and hold +9.2 ps at FF (run 11: +38.9 / +4.9), skew 68.8 ps and insertion up
to 406.2 ps at SS (74.8 / 410.8), SLVT 23.2 / 11.1 / 6.3%, scan shift of
every chain, four-state reset, memory use and clock-pin slew with reports
byte-identical to run 11's, and crosstalk:

============================= ============ ================= ==============
measure                       setup at SS  hold at SS / FF   run 11
============================= ============ ================= ==============
bound (top coupling x2 / x0)  +30.9 ps     +4.3 ps (FF)      -33.6 / -1.3
estimate by timing windows    +12.9 ps     +21.6 / +0.5 ps   -16.0 /
                                                             -20.6 / -37.3
============================= ============ ================= ==============

The estimate's least hold, +0.5 ps at FF, is on ``raster_row[3]`` into X's
``u_input.beat_rotation`` registers, which X's own view met with +0.6 ps
under coupling; the ring inputs now have +26.7 ps and more.

ECO revision, in the same make:

============= ======== ============ ============ ====== ========= ====== ======= ==========
level         verdict  setup (SS)   hold (FF)    IR     mutants   added  moved   nets
                                                                                 rerouted
============= ======== ============ ============ ====== ========= ====== ======= ==========
dce_lane_eco  OPEN     +18.6 ps     +11.3 ps     0.50%  26 of 30  743    0       1,139
dce_x_eco     PASS     +33.8 ps     +5.1 ps      0.47%  29 of 30  17     0       34
dce_eco       OPEN     +139.0 ps    +13.0 ps     1.49%  26 of 30  0      0
============= ======== ============ ============ ====== ========= ====== ======= ==========

* The ECO stage on the new base lane: 743 new cells (737 on run 11's), 20
  spares, 1,130 touched nets; the ``spill_*_in`` accept paths went from
  +36.7 to +16.9 ps in the stage's own timing (run 11: +37.0 to +15.3).
* dce_lane_eco is open on its two pending rows, ``goals`` (743 added, at
  most 300) and ``equiv`` (the same 285 registers undecided: the ``tool:``
  row), and passes the 27 other checks. Before this run, sign-off's
  ``equiv`` alone (``--only``, own output folder) was run once more on run
  11's ECO lane with the same sign-off version (1.6d), as the row asks of a
  later try: the same 285 registers, 785 s (``excerpts/eco/equiv-retry.txt``).
* The own register proof passed in the make: 3,973 registers, 3,692 by the
  sweep, 281 cones (13 by SAT, 267 by reordered BDDs, 1 by BDDs in bit
  order), 9.4 minutes (``excerpts/eco/register-proof.txt``).
* dce_x_eco passes all 29 checks; dce_eco every check but ``levels``.
* ``make eco-checks`` passes: flat setup +18.5 ps and hold +9.2 ps, skew
  68.6 ps, SLVT 25.3 / 11.1 / 6.3% (``excerpts/eco/``).
* ``make eco-check-crosstalk`` fails, as the ECO stage repairs on plain
  timing: the estimate misses setup by 48.5 ps (TNS -2,596 ps) on ECO 1's
  accept decode paths, from ``u_phase1.state_out`` to
  ``u_phase2.limited_c4``; hold +21.7 / +0.2 ps, bound +18.5 / +4.3 ps
  (``excerpts/eco/checks-crosstalk.txt``). The revision is not held to it.

``runs/signoff.csv`` as the make wrote it is committed with this record.

Release 1.1
-----------

In the same clone after the make, ``signoff run --release -j 8`` on each
configuration that can pass, one at a time (``excerpts/release-*.txt``):

============= ======== ======== ===========================================
configuration verdict  time     note
============= ======== ======== ===========================================
dce_lane      PASS     883 s    29 checks, ``record`` equal to the csv
dce_x         PASS     498 s    29 checks
dce           PASS     1,433 s  30 checks
dce_x_eco     PASS     542 s    30 checks
============= ======== ======== ===========================================

dce_lane_eco and dce_eco cannot take the release bars, which allow nothing
open; the ECO revision is handed off from this run's routed databases as not
signed off. Release 1.1 is the base revision at commit abed4a8; release 1.0 (commit
c28f5c5) stays as it was. The repository holds no tags: the README names
each release by its commit.

``make handoff`` in the same clone then wrote the views of both revisions
(exit 0, 139 s). Between the revisions, the partitions' LEF abstracts are
equal, the pin order files differ only in the first line, which names the
DEF that they were read from, and the top's netlist and DEF are the same
files.

CI (``.ci/run`` in a fresh clone with an empty HOME and build folder) passed
at abed4a8 in 583 s.

After the run
-------------

A reading of the change found the reading of the constraints once the clock
tree stands (three lines) in eight step scripts, and the setting of the
routing layers in three; commit 1dd5a5b makes each one procedure of
``flow/lib/common.tcl``. In a work clone holding this run's builds, ``make
layout``, the ECO stages and ``make handoff`` were run again after it: every
final DEF and netlist of both revisions, the partitions' views and the
hand-off SDC and Liberty files are byte-identical to this run's, the GDS
files equal by a layout comparison (they differ only in their dates), and
the SPEF files but for their date line. The release and the README's figures
stay those of abed4a8. CI passed again at 1dd5a5b in 543 s.
