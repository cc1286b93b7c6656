Run 16: release 2.1
===================

Run 15 left three faults of its own making in release 2.1: the top failed
sign-off's crossings check on a func false path, the ECO revision's lane
failed equivalence because a layout repair had copied one accept gate bit
past the gate, and CI failed on the project's equivalence proof of the
lane's placed netlist. This record holds their fixes, a slew fix that a
first clean make of this run called for at the top, a second reading of the
mutant draw and of the top's hold cells, the clean make at commit 0101241,
the traffic-window runs on its layouts, and the release-mode runs and
hand-off.

The false path of run 15 is out of the top's constraints since the commit
after eae417d (run 15's record). This run's clean make is the first to sign
off the top without it, and its crossings check passes.

Accept gates kept through the layout
------------------------------------

Run 15's ``remap2627`` was made by the timing repair of the clock tree
stage (``cts.odb`` holds it, ``place.odb`` does not). It rebuilt a cone
behind position 14's slot gate bit 5 from the gate's own inputs, so that an
AOI21 read ``accept_q`` and the port bit beside the gate cell, which kept
its other two loads. ECO 1 moves only the gate cells' enables onto its
decode, so that bit kept the base's function.

The place step now marks the 200 gate cells and the 200 nets that they drive
dont_touch right after the ports get their buffers (``kept_cells`` in the
lane's setup), and ``save_stage`` stops any later stage whose gate cells are
not all dont_touch, or whose accept registers' output trees drive anything
but the gate cells, their buffers, delay cells and inverters, and scan
inputs (``check_kept_cells``; at the floorplan only the trees). The ECO
stage frees the gate cells while its edits run and keeps them again after.

* The check fails on run 15's clock tree database:
  ``the kept enables' trees drive 1 other loads: {remap2627/A2
  (AOI21x1_ASAP7_75t_SL)}``. A first version also failed at the route step
  on a hold repair's delay cell in a tree (``hold4046/A``,
  HB1xp67_ASAP7_75t_R), which is legal; delay cells now count as tree cells.
* A first version kept the cells from the floorplan on. Its layout passed
  the check and ECO 1, but a first clean make at commit 7c34761 was stopped
  at the lane's sign-off, whose electrical check failed ``port_buffers``:
  the 40 spill inputs that reach the slot gates had no buffer, since a
  dont_touch cell's pins take none. Keeping the cells after
  ``buffer_ports`` mended it.
* From run 15's synthesized netlist (the same as this commit's), the lane's
  layout passes the check at every stage. Setup and the flow's design area
  (um2, taps included) of each stage, both at 8 threads:

  ========== ============ ============== ============ ============
  stage      setup, kept  setup, run 15  area, kept   area, run 15
  ========== ============ ============== ============ ============
  place      +14.9        +7.1           5,731        5,712
  cts        +15.7        -5.7           5,794        5,794
  route      +20.5        +20.0          5,808        5,810
  final      +21.4        +24.7          5,813        5,833
  ========== ============ ============== ============ ============

  Sign-off's electrical, equiv, slack, placement and structure checks pass
  on it (``--only``, dev build; setup +36.8 ps, hold +11.2 ps, cell area
  3,645.1 um2).
* ECO 1 on the first version's layout ran through the ECO stage (53 new
  cells, 17 spares, 16 loads moved), and sign-off's equiv and rtl checks of
  that routed ECO lane passed (``--only equiv,rtl``, 37 s).

CI
--

The project's proof of the lane's placed netlist against the RTL, which CI
ran and which run 15 left INCONCLUSIVE, was EQUIVALENT on the first layout
with kept gates (12 s at 4 threads) and INCONCLUSIVE again on the second
(442 s), with the same diagnosis: differences reported at the residual
files' write-data pins, no trace to a port, no relation found between the
registers. Two variants of the job on run 15's placed netlist did not help
either: the checker's option that lets a library clock gate stand for an
enable (INCONCLUSIVE after 7 minutes) and its settled mode (stopped without
an answer). The synthesized netlist is EQUIVALENT to the RTL (48 s).

CI now proves the RTL against the synthesized netlist and the placed
netlist against the synthesized one (``make equiv-netlist-dce_lane``, a job
with a copy of the synthesized netlist as golden). The second took about
5 s and passes on the routed lane too; with one accept gate cell of the
placed netlist changed from AND2 to OR2 it ends NOT-EQUIVALENT.

CI (``.ci/run`` in a fresh clone, with an empty HOME) failed at commit
8016d58 (exit 2 after 779 s) on the proof against the RTL, and passed at
commits 20bf6f0 and 0101241 (exit 0 after 727 s at 0101241). The proof of
a placed netlist against the RTL stays available (``make equiv-dce_lane``
with ``EQUIV_NETLIST_dce_lane``) and is not in CI.

Slew at the top's ring inputs
-----------------------------

A second clean make, at commit 20bf6f0, gave SIGNOFF OPEN for dce_lane (its
mutant row) and SIGNOFF PASS for dce_x, and its top failed sign-off's
electrical check on two pins. A hold cell (``hold7378``, HB1xp67) that the
crosstalk step's hold repair had put at the ring input pins drove
``u_ring_node.line1_data_q[5]/D``, 91 um away, at 277 ps of slew by the
flow's extraction and 343 ps by sign-off's, against the limit of 320 ps. The
crosstalk rounds repaired setup and hold but not slew, and the flow's
extraction read the long wire lighter than sign-off's.

Commit 0101241 lets a level's crosstalk rounds repair slew after each hold
repair, with a share of each limit in hand (``xtalk_slew_margin``); the top
keeps a quarter, the lane and X none. Rebuilt on the dev build, the top's
first round found that one violation and resized its cell, and sign-off's
electrical and slack checks passed (``--only``; setup +43.3 ps, hold
+13.5 ps). The lane's and X's final DEFs stayed byte-identical to the
clean make's.

The mutant draw read again
--------------------------

Run 15's pending rows said that sign-off's analysis of the clock-gate
survivors had not finished. Runs of ``--only mutants`` with ``patience = 3``
in a scratch copy of the configurations gave the same survivors at the lane
(24 of 30, 184 s) and the top (25 of 30, 441 s), so they had. The top's
survivor 8 inverts scan_en at the SE pin of X bank 0's clock gate, so that
the bank's clock runs while the bank is idle, and the lane's control
survivor 95 stops a register file's clock during reset while its enables
are low. Each changes only a fakeregfile_128x64's clock pin while idle, and
neither was set aside, while mutant 14 of the top's draw was, by the
scan-mode rule. The rule for a RAM's idle pins is stated for the pin names
of fakeram, OpenRAM and IHP memories, and this kit's register file has
others (rclk, wclk, ren_in, wen_in). The top's row keeps its ``tool:``
prefix for that; the lane's row loses it.

A bench beside the locked testbench was written for the lane's survivors
12, 13 and 27 and the top's 8, through the chip's ports alone
(``tb/idle_reset_tb.sv``, ``make check-idle-reset``). As an extra bench of
both configurations (not committed as one) it caught none of them: lane 24
of 30 and top 25 of 30 again, control 17 and 19 of 20. Run against each
survivor's own build, every case passed. The reasons, read from the RTL:

* 12 and 27 hold the lane's datapath gate open. Every register behind it
  is loaded again by each row, and each output built from them follows its
  stage's valid (on-times ``valid_c8``, spill buses ``valid_c2``, the
  dropped-dose count ``valid_c7``), so idle clocking changes no port of the
  lane or the chip.
* 13 allows status RAM accesses during reset. The top's share stages take
  the core reset three edges before the lane's port register, so no request
  reaches the lane in its reset. Only a bench driving the lane's ports
  could, and sign-off tests the lane through the chip.
* 8 clocks an idle bank, whose model acts only on its enables.

The bench stays as an own check of idle periods, resets and status
commands, and was seen to fail on a doctored RTL (``lane_busy``: the
dropped-dose unit's busy held high; ``register 03 after power-up reads 00,
expected 01``). Its reset sweep found that a status command met by a late
core reset has written its entry while its response carries the error flag;
the interface specification now states that outcome (Where requests meet).

The top's hold cells
--------------------

Run 15 counted the top's hold cells (261 in release 2.0, 503 in run 15) and
did not analyse them. Each cell was followed to the end it protects and back
to its launch, in both builds, and the routed top was timed at FF with and
without the cells' delay:

=================================================== ======= =======
group (end, launch)                                 2.0     run 15
=================================================== ======= =======
u_output blank_data and clamp_flag, lane ontime_*   26      205
scan shift, SI pins                                 189     165
share stages, lane 0 and 1 status and dropped       4       45
u_edge_loss west_q, lane 0 spill_west_out           0       25
ring node registers (ring_clk)                      22      40
u_ring_node in_data_q, ring_in_data                 16      16
other                                               4       7
=================================================== ======= =======

The rise is at the route step (route 49 against 283 cells; clock tree and
crosstalk steps about equal). The lane's inner clock tree grew with the
datapath gate (72.5 to 117.9 ps at FF), its views' minimum clock-to-output
rose about 50 ps (ontime_data 138.9 to 188.4 ps) and the top's registers
moved about 40 ps later to meet it. Routed, every lane group holds without
its cells (worst bare slack 13.7 ps, status from lane 0), but the route
step's hold repair works on global-route estimates, which read the gap from
a lane pin to a deep register leaf 60 to 70 ps longer than routed (lane 1
to u_output 184 ps against 117). The top's north band is not late: u_output
is clocked at 256 to 262 ps, with the share stages.

One fix was tried on the dev build: lanes nearer the root delayed to the
latest lane pin in the top's clock step. The only buffer went to lane 0,
whose pin moved 18 ps (10 ps past the aim), and the hold cells went from
692 to 682 with setup from +68.2 to +58.7 ps, so it was not kept. The cause
the figures point at, hold repair of partition-launched ends on global-route
estimates, would be mended by repairing those ends on extracted wires after
detailed routing; that is not done in this release. The top's hold cells
vary widely between layouts that differ only inside a lane (503 in run 15,
692 on the dev build after the kept gates, 729 in this run's clean make).

The clean make
--------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran in a fresh clone at commit
0101241 with an empty build folder, and ended with exit 2 after 6,216 s, on
the crosstalk checks below and the open sign-off items. Excerpts are in
``excerpts/run16/``: each configuration's sign-off output, and the reports of
the own checks of both revisions (``checks-*``, ``eco-checks-*``).

Four clean makes were started in this run. The first, at commit 7c34761,
was stopped at the lane's sign-off (port buffers, above); the second, at
20bf6f0, at the top's sign-off (slew, above); the third, at 0101241, was
cut short with the machine when the top's sign-off had passed its first
checks (the lane OPEN on its mutant row, X PASS, as below); a fourth at the
same commit was stopped after four minutes as it had been started without
``--record``, so that its record checks would have compared the figures with
release 2.0's rows. This record's make is the fifth. Its lane and top final
DEFs are byte for byte those of the third.

============= ======= ==================================================
configuration verdict open items and notes
============= ======= ==================================================
dce_lane      OPEN    mutants 24 of 30 (bar 26): the pending row
dce_x         PASS
dce           OPEN    mutants 25 of 30 (bar 26): the pending row, whose
                      ``tool:`` set-aside was tried again with sign-off
                      1.6d; levels, open on the lane's row
dce_lane_eco  OPEN    mutants: the lane's row; ECO 1's equivalence passes
                      (56 cells added, 15 spares connected, none moved)
dce_x_eco     PASS    ECO 2: 21 cells added, 5 spares connected
dce_eco       OPEN    mutants and levels, as dce
============= ======= ==================================================

The own checks of the base all passed but the crosstalk estimate; the
ECO revision's register proof passed, and its own checks all passed but
the crosstalk estimate and the accept gates' setup under it.

=================================== ====================== ======================
own check                           base                   ECO revision
=================================== ====================== ======================
flat timing, setup SS / hold FF     +37.4 / +10.7 ps       +37.4 / +10.7 ps
clock tree: insertion / skew (SS)   512.6 / 60.1 ps        512.6 / 60.1 ps
SLVT share lane / X / top           21.7 / 11.3 / 5.4%     21.9 / 11.3 / 5.4%
scan shift at 100 MHz, every chain  pass                   pass
four-state reset                    pass                   pass
clock-pin slew                      pass (no SDC limit)    --
memory use at the register files    pass                   --
accept gate: cells; setup on the    200 a lane; +155.6 ps  ECO 1's decode in
enables (at least 100 / 0)                                 every lane; +57.8 ps
clock gates' conditions             pass                   --
core edge of a ring write           pass (15 to 16)        --
idle periods and resets             pass                   --
register proof, ECO lane            --                     pass
crosstalk bound setup / hold        +31.9 / +2.6 ps        +31.9 / +2.7 ps
crosstalk estimate hold SS / FF     +26.9 / +8.6 ps        +26.9 / +8.6 ps
crosstalk estimate setup            -73.6 ps (not met)     -74.6 ps (not met)
accept enables under the estimate   +105.6 ps (>= 100)     -36.1 ps (not met)
=================================== ====================== ======================

The crosstalk estimate, read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Base. The three worst paths run from the top's ``scan_in[1]``, ``[3]`` and
``[2]`` into the first flops of X's chains (-73.6, -62.8 and -30.2 ps): func
setup into SI pins, whose wires carry hold cells for shift and X's weak
rebuffering. In func, scan_en is held at 0, so no SI pin is sampled. With
the SI pins' setup left out in a scratch session of the same check (not a
change of the check; run on this make's build), the worst func path is
-15.9 ps, from ``raster_valid`` into the enable of X's partition clock gate
at the top: the input's 425 ps are counted from the core clock's mean
arrival at the registers (494 ps at that session's reference), and the gate
is clocked on the tree's early branch (233 ps), so the path has 260 ps less
than a register-to-register path would. Next come lane 3's dropped-dose
inflow adder (-1.4 ps) and one on-time adder in lane 2 (-0.5 ps). Every
other func path meets under coupling.

ECO revision. The worst path is ECO 2's, in X, from
``u_staging.row_pass[1]`` through the new pass decode (two register-file
spares, RVT, x1) and its buffer tree into ``u_splitter.share_dose[278]``
(-74.6 ps), then the same scan inputs; ECO 1's decode paths in the lanes
miss under coupling by 33 to 36 ps. X's ECO stage has no repair of its own
(the lane's has, and ends at -40.2 ps in this make). A trial on a dev copy
of this make's build with X's ECO repair switched on took X alone under
coupling from -106.8 to -48.1 ps (one threshold swap, eight resized cells)
and stalled: the row_pass flop (206 ps clock-to-output with four loads)
and the spare inverter (101 ps) are the cost, and the repair holds the base
cells. A second trial on the same dev copy built ECO 2's decode from new
cells instead of the spares (INVx3 and NAND2x2 or NOR2x2 in SLVT beside the
row_pass flops, cluster buffers BUFx4 and roots BUFx6f in SLVT; 26 new
cells, no spare), with X's repair on: X alone started its coupled repair at
-3.0 ps, on a base path to a port, and the flat estimate of the ECO
revision (``make eco-check-crosstalk`` on that copy, with the make's
``ECO_DIR_eco2`` pointing at the trial's edits) read ECO 2's worst path at
+115.0 ps, from -74.6. The estimate still failed there on the scan inputs
(-73.7 ps) and on ECO 1's decode (-35.4 ps). The change was made after
this run's clean make, with ECO 1's decode from new cells too (commit
06a3ea4, run 17's record).

Before and after
~~~~~~~~~~~~~~~~

Release 2.0 (run 14, with run 15's baseline of its power) against release
2.1 (this run's clean make). Power is sign-off's over the whole workload,
the window runs over the traffic (``signoff/window``, ``--only power,goals``
on this make's layouts, in a clone at commit db6399b whose build folder is
this make's), and setup and idle as the complement of the two,
(E_whole - E_traffic) / (T_whole - T_traffic). Cell figures are from
``scripts/cell_census.py`` on the final netlists (registers gated: those
whose clock pin a clock gate reaches through buffers and inverters alone).
Every power figure rests on the typical-only SRAM views and the stated
macro power, so it is an estimate.

Base revision:

=========================== ============ ============ ============ ============ ============ ============
figure                      lane 2.0     lane 2.1     X 2.0        X 2.1        top 2.0      top 2.1
=========================== ============ ============ ============ ============ ============ ============
placed cells                25,035       25,357       10,591       10,650       8,632        9,554
cell area (um2)             3,617.9      3,645.1      1,672.2      1,687.8      1,240.6      1,303.8
utilization                 47.37%       47.59%       44.23%       44.41%       --           --
registers gated             76 of 4,001  3,859 of     1,662 of     1,662 of     192 of       192 of
                            (1.9%)       4,001        2,322        2,322        2,008        2,016
                                         (96.5%)      (71.6%)      (71.6%)      (9.6%)       (9.5%)
clock gates                 3            7            54           62           11           11
clock tree buffers          185          259          186          184          186          198
hold cells                  585          646          659          733          261          729
RVT / LVT / SLVT (%)        52.7 / 24.6  53.3 / 25.0  88.7 / 0.2   88.3 / 0.4   91.2 / 3.8   90.4 / 4.1
                            / 22.7       / 21.7       / 11.1       / 11.3       / 5.0        / 5.4
power, whole (mW)           16.81        12.43        36.77        27.87        108.02       81.79
                                                                                (chip)       (chip)
power, traffic window (mW)  35.41        33.07        75.41        75.29        223.59       214.52
power, setup and idle (mW)  14.23        9.57         31.41        21.29        91.99        63.37
setup at SS (ps)            +33.9        +36.8        +33.0        +30.3        +127.6       +43.3
hold at FF (ps)             +10.7        +11.2        +5.1         +10.6        +12.7        +13.5
=========================== ============ ============ ============ ============ ============ ============

ECO revision (release 2.0's figures from run 14's sign-off and run 15's
baseline):

=========================== ============ ============ ============ ============ ============ ============
figure                      lane 2.0     lane 2.1     X 2.0        X 2.1        top 2.0      top 2.1
=========================== ============ ============ ============ ============ ============ ============
cell area (um2)             3,624.6      3,649.9      1,673.7      1,689.7      1,240.6      1,303.8
placed cells                --           25,413       --           10,671       8,632        9,554
utilization                 --           47.63%       --           44.43%       --           --
power, whole (mW)           16.82        12.44        36.78        27.88        108.05       81.81
power, traffic window (mW)  35.45        33.11        75.43        75.31        223.76       214.69
power, setup and idle (mW)  14.23        9.57         31.41        21.29        91.99        63.37
setup at SS (ps)            +33.3        +36.7        +33.8        +30.2        +127.6       +43.3
hold at FF (ps)             +10.7        +11.2        +5.1         +10.6        +12.7        +13.5
=========================== ============ ============ ============ ============ ============ ============

The chip draws 81.79 mW over the workload (-24.3% against 108.02; target
86.4 mW), each partition less than in release 2.0, and the traffic
window's power fell at every level of both revisions, so no gate costs
power while tiles pass. The top's own cells draw 4.19 mW (4.00 in release
2.0): its registers and tree are not gated in this release. The top's
setup fell from +127.6 to +43.3 ps with the partition gates: its worst path
is now ``raster_valid`` into the enable of X's partition clock gate, a
clock-gating check on a gate that the tree clocks early (sign-off's
``timing/func/SS/setup.rpt``); it meets with the same margins.

By group, over the whole workload (``scripts/power_groups.py`` on this
make's ``power/instances.tsv``), in mW:

=================================== ============ ============ ============
group                               lane         X            top
=================================== ============ ============ ============
stated memory power                 9.000        20.000       --
memories (Liberty)                  1.945        6.693        --
registers                           0.809        0.522        2.273
clock tree, memory clock pins too   0.282        0.222        1.548
clock gates                         0.002        0.021        0.006
hold cells                          0.008        0.059        0.009
other logic                         0.385        0.352        0.334
spare cells                         0.002        0.004        0.015
=================================== ============ ============ ============

The window runs' consoles are in ``excerpts/run16/window-*.txt``. Their
goals check fails in every window configuration, since each includes its
level's configuration and with it the whole-workload goals: the power goal,
which a window's power exceeds, and goals on figures that a power-only run
does not measure (die area, cells added). The window's own bound (release
2.0's traffic power plus 1%) passes in each. The scratch session of the crosstalk estimate is in
``excerpts/run16/scratch-crosstalk-estimate-without-si.txt``.

Release mode and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone after the make, ``signoff run --release -j 8`` on each
configuration, one at a time, all six this time, dce_x_eco and dce_eco
included (``excerpts/run16/release-*.txt``). Release mode fails an open
item, so the four configurations that the make left OPEN fail on the same
rows; nothing else failed, and each record check found the figures equal to
``runs/signoff.csv`` as the make wrote it.

============= ======== ======== ===============================================
configuration verdict  time     failed (open in the make)
============= ======== ======== ===============================================
dce_x         PASS     500 s    29 checks passed
dce_x_eco     PASS     484 s    30 checks passed
dce_lane      FAIL     805 s    mutants (24 of 30); 28 others passed
dce           FAIL     1,447 s  mutants (25 of 30), levels (the lane); 28
                                others passed
dce_lane_eco  FAIL     801 s    mutants (24 of 30); 29 others passed
dce_eco       FAIL     1,437 s  mutants (25 of 30), levels (the lane); 29
                                others passed
============= ======== ======== ===============================================

``make handoff`` in the same clone then wrote the views of both revisions
(exit 0, 123 s). Between the revisions, the partitions' LEF abstracts are
equal, their pin order files differ only in the first line, which names the
DEF that they were read from, and the top's netlist and DEF are the same
files. The README's picture is this make's routed top.

Not run or not met
~~~~~~~~~~~~~~~~~~

* The mutant bars of the lane and the top (both revisions), the lane's
  utilization and the crosstalk estimate of both revisions are not met;
  ``signoff/pending`` gives each one's figures, cause and attempts. No layout
  change was tried for them in this run after the clean make.
* The fix that the top's hold cells point at (hold repair of the ends that
  the lanes launch, on extracted wires after routing) is not made.
* In this run's make, ECO 2's decode in X is built from the spares and X's
  ECO stage keeps no repair under coupling; the two trials above ran on a
  dev copy, and run 17 makes the second, with ECO 1's decode from new cells
  too.
* The proof of a placed lane netlist against the RTL is not in CI, as it
  may end INCONCLUSIVE; CI proves the RTL against the synthesized netlist,
  and that against the placed one.
* Threshold voltage was not recovered by a step of its own (run 15).
