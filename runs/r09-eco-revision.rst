The ECO revision: ECO 1 in the lane, ECO 2 in X
=================================================

The ECO revision is the base of run 8 with ECO 1 in the lane master and ECO 2
in X (the specification, ECO provisions), built by ``make eco-signoff``: the
committed tree with each ECO's patches in ``build/eco/tree``, synthesis of
each changed level from it as the reference, the ECO stage on each level's
routed base database, the final step and views, and sign-off of
``dce_lane_eco``, ``dce_x_eco`` and ``dce_eco`` in turn, then the own checks
on the revision. The whole runs were made in the clean clone of run 8,
fetched forward to commit 1c7af78, on run 8's base databases.

ECO 2 (X): remainder to pass k mod 4
------------------------------------

``eco/eco2/edits.tcl`` finds the splitter's remainder select from the
``row_pass`` and ``share_dose`` register names, checks that every select net
reads ``row_pass == 0`` or its inverse, builds ``row_pass != j`` for j = 1, 2,
3 from spare gates (two inverters and three NAND2 of the splitter's spare
groups) and drives each through a new root buffer and one buffer per cluster
of at most eight select pins, then moves the select pins of the positions
with k mod 4 = j to decode j. No flop is needed (the specification, ECO
provisions).

In its trial on run 6's X (identical to run 8's): 17 cells added, 5 spares
used, 0 moved, 34 nets rerouted, 0 router violations; the ECO netlist was
proved equal to the synthesized patched RTL by the project's equivalence
proof (exit 0), and the base netlist against the patched RTL and a netlist
with two classes swapped both failed that proof. Splitter paths from the
pass register to the share registers:

========================= ============ ============
figure                    base         ECO 2
========================= ============ ============
setup at SS, flow         +211.4 ps    +114.6 ps
setup at SS, sign-off RC  +219.1 ps    +130.3 ps
hold at FF, flow          +86.1 ps     +102.1 ps
hold at FF, sign-off RC   +85.0 ps     +99.8 ps
========================= ============ ============

Setup fell by 97 ps because the spare groups stand beside the share
registers on X's south edge, 13 to 30 um from the select logic; the spares
meet timing, so no new cells were placed nearer.

ECO 1 (lane): a weak beamlet with w below 128 accepts no spill
---------------------------------------------------------------

``eco/eco1/rtl.patch`` gates every inbound share and the bus slot of a
position by ``accept = state != WEAK || w[7]``; the refused shares are
dropped, which the dropped-dose counter takes from the row's balance
without a term of its own. ``eco/eco1/edits.tcl`` puts an AND or OR on each
share bit where it enters the position's adders in the base netlist, with
the decode from the registered state and w[7], spares first. The stage then
repairs timing of the ECO's own cells with every base cell held.

Six attempts, each a trial of the stage on the base lane (flow figures at
SS; ``spill_*_in`` base 37.0 ps before the edits):

======= ======================================== ======= ======== ===========
attempt edits                                    cells   setup    spill_*_in
======= ======================================== ======= ======== ===========
1       AND on each share bit, repair on          820     +3.0     +17.2
2       1 with repair off                         684     -58.2    +15.1
3       lean decode, no w[7] buffer, repair off   566     -76.6    +10.3
4       3 with the w[7] buffer, repair on         738     -4.2     +15.2
5       4 with a 45 ps repair margin              745     -4.4     +15.4
6       4 with clusters of 11 points              737     +2.4     +15.3
======= ======================================== ======= ======== ===========

Attempt 6 (commit 91bdd32; the stage on run 8's base at 25f019b gives the
same 737 cells and +15.3 ps at the spill inputs) is the best that meets timing: 544 cells from the
edits, 132 repair buffers and 61 rebuilt cells, 19 spares used, 0 moved;
sign-off's slack on it (``--only``) read setup +10.1 ps and hold +8.7 ps.
The spill inputs keep 15 to 22 ps of the 350 ps budget; ECO 1 took about
19 ps of the 100 ps the lane SDC holds for it.

Why 300 is out of reach on this base: a minimum cut (max-flow) of the nets
that carry the share bits into each position's accept-stage registers, each
net gateable by one cell, is 478 nets over the 16 positions (21 to 33 a
position), and each position needs a decode cell: at least 494 cells. Even
with every usable spare gate (100 of 120) and in-place function swaps of the
48 cut drivers that serve one position, about 346 cells remain, before timing
repair. The accept decode arrives about 100 ps after the shares on paths
that keep only 37 to 66 ps in the base, where the specification reserves
100 ps in the accept stage, so each attempt that met setup needed 140 to 213
repair cells. A registered accept would remove that cost but takes 16 flops
(8 spare flops stand in the lane), and ECO 1 is to take none. Gating at the
sender is no option: with SPILL_REACH 2 one share register feeds four
receivers, each with its own accept.

Equivalence: sign-off's equiv leaves 285 of 3,977 registers undecided in
every attempt and at patience 4: 275 in the accept stage, where the ECO's
gates sit on the base netlist's adder inputs and synthesis of the patched
RTL built other adder trees, and 10 of ``u_dropped.delivered_c6``, which the
ECO does not touch but the new synthesis rebuilt. The project's own proof
ends undecided (exit 2) on the same points. A scratch proof outside the
project (the base netlist with the accept gates written in at the RTL's
terms, compared with the ECO netlist by an open combinational checker with
registers cut by name) found them equal in about 2 s and failed on the
ungated netlist and on a netlist with one share bit left ungated; its first
step, from that netlist to the patched RTL, was argued and not machine
checked. Sign-off's rtl check proves or simulates the same registers as for
the base.

Whole runs
----------

``make eco-signoff SIGNOFF_ARGS="--record -j 8"`` at 1c7af78, whose ECO 1
edits were those of attempt 1 (820 cells); attempt 6 came later (commit
91bdd32) and has not had a whole run.

============= ======== ============ ============ ====== ========= ====== ======= ==========
level         verdict  setup (SS)   hold (FF)    IR     mutants   added  moved   nets
                                                                                 rerouted
============= ======== ============ ============ ====== ========= ====== ======= ==========
dce_lane_eco  OPEN     +10.2 ps     +8.9 ps      0.50%  26 of 30  820    0       1,213
dce_x_eco     PASS     +33.8 ps     +5.1 ps      0.47%  29 of 30  17     0       34
============= ======== ============ ============ ====== ========= ====== ======= ==========

dce_lane_eco passed every check but two, both on ``signoff/pending``::

    OPEN  equiv        5 of 6 items passed, 1093 s
            error registers: 285 of 3977 registers' next states are undecided
    OPEN  goals        2 of 3 items passed, 0 s
            fail cells_added: 820 (at most 300)
    SIGNOFF OPEN dce_lane_eco (not signed off): 27 passed; open: equiv, goals

Its frozen check passed (ports, clock tree, placement, pins, pin order and
outline unchanged), as did rtl, gatesim, bench, coverage (100%) and mutants.
dce_x_eco passed all 29 checks, frozen and equiv among them::

    SIGNOFF PASS dce_x_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Placed cells: lane 25,346 (+820), X 10,608 (+17).

The revision's top (``dce_eco``, its base database with the ECO partitions'
views and merged GDS) ended SIGNOFF FAIL::

    FAIL  mutants      1 of 2 items passed, 1114 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    OPEN  levels       1 of 2 items passed, 0 s
    SIGNOFF FAIL dce_eco (not signed off): 28 passed; failed: mutants; open: levels

``levels`` is open because the lane's ECO run is. The mutant lost against
the base is ``rtl/dce_lane_limit.sv:11`` ('trim == 6' stuck at 1): the
revision's cases, made again by the model with both ECOs' options, no longer
reach a command above Cmax at a trim-6 position, which ``test=trims`` did in
the base. A row for it now stands in ``signoff/pending``; the cure is a trim
case in the ECO bench patch that keeps ECO 1's refusals off the trimmed
positions. Its frozen check (ports and clock tree against the base netlist)
and every other check passed: setup +129.7 ps, hold +4.9 ps, IR 1.49%, as
in run 8.

Own checks on the revision (``make eco-checks``, with the checks' own
extraction of the top, since its sign-off report was not yet written): all
pass (``excerpts/eco/``). Flat setup +10.13 ps (the lane's ECO paths), flat
hold +4.87 ps, skew 74.6 ps, insertion 336 to 411 ps at SS, SLVT lane
25.0% / X 11.1% / top 6.8%, scan shift of every chain on the ECO netlists
(the lane's ECO adds no flop; X's none), four-state reset.

The make stopped after the top's failure, with exit 2 after 3,287 s.
