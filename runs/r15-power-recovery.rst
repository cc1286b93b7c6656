Run 15: power recovery and release 2.1
======================================

Release 2.0 draws 108.0 mW over sign-off's workload, and the raster traffic
that the engine exists for fills only 12% of that workload. This record
holds the baseline measured on release 2.0 before any change, the means
chosen from it, every layout attempt, and the clean make that gives release
2.1.

Baseline: release 2.0
---------------------

Every figure here is from commit 5bde8d6 and the clean build of run 14
(``make signoff`` in a clean clone, both revisions). The whole-workload
figures are run 14's sign-off reports of the six configurations. The traffic
figures are this run's power check of the window configurations
``NAME-traffic`` (``signoff/window/NAME.traffic.toml``), run with ``signoff
run --only power`` in a clone at 5bde8d6 whose build folder is run 14's, each
with its own output folder. Nothing was rebuilt.

The setup-and-idle part is the complement of the traffic window. Its power
is computed from energies, (E_whole - E_traffic) / (T_whole - T_traffic), with
T_whole = 25,898.3 ns and T_traffic = 3,155.4 ns, for every figure and group
alike. It is not a run of its own.

Workload
~~~~~~~~

Sign-off's workload is the top testbench's run ``test=workload``, at every
level. Sign-off counts its time from the bench's time 0 (its window note
reads "activity is counted from 18665.2 to 21820.6 ns of the run's
25898.3"), so the bench's times below are workload times. They come from a
run of the top testbench at 5bde8d6 on the RTL, with a probe module of our
own outside the repository that logs the resets, CTRL.ENABLE, the
partition clock gates' enable, the status accesses, beats taken and
blank_valid. The ECO revision's bench gives the same times and the same
clock-gate openings.

==================== ================================================================
time (ns)            event
==================== ================================================================
0 to 18.6            core_rst_n low (20 core cycles), ring_rst_n low to 98.6
2.4 to 30.6          partition clocks open while the core reset passes and IDLE counts
238 to 388           ring reads of ID and STATE
538 to 18,160        status loading over the ring, 112 accesses, 30 of them status
                     commands (STATUS_CMD)
883 to 17,762        partition clocks open for status accesses, 867 core cycles in 30
                     spans (the first fills all 64 rows in 577 cycles, then 29 spans
                     of 10)
18,168 to 18,610     ID read, STAGGER written and read back
18,618               CTRL written (0x01)
18,662.4             CTRL.ENABLE set in the core. It is never cleared in the workload,
                     and the partition clocks stay open from the next edge to the end
18,665.3             first raster beat taken (start of the traffic window)
18,914.2             first row at the lanes' ports
18,923.7             first blank_valid cycle (the bench's traffic_start_ns, 18,924.6,
                     is the edge that samples it)
21,561.2             last of 3,072 beats taken (12 tiles at the full rate)
21,820.5             end of the last of 3,072 blank_valid cycles (end of the window)
21,868 to 25,768     counter reads over the ring (SNAPSHOT written, 24 counter bytes,
                     ERROR and STATE read)
25,898.3             end of the bench (workload_ns 25,898.3)
==================== ================================================================

The workload is 27,463 core cycles long. The partitions are clocked in 8,571
of them, which is the partition clock's toggle rate in sign-off's activity
(6.62e8/s) over the core clock's (2.12e9/s). The simulation counts 8,570,
which are 30 at the resets, 867 for status accesses and 7,673 with ENABLE
set. Rows are in the lanes in 3,072 of those cycles. After the last row the
partition clocks run idle for 4,335 cycles, because ENABLE stays set.

The traffic window is set just outside the two edges (from_ns 18,665.2,
to_ns 21,820.6), so that the edge that takes the first beat and the edge that
ends the last blank_valid cycle are both counted.

Power by level
~~~~~~~~~~~~~~

Figures are in mW and energy in nJ. The whole workload is run 14's report of
each configuration, the traffic is ``NAME-traffic`` at 5bde8d6, and setup and
idle is the complement.

Base revision:

======== ============== ======= ===== ========== ============= ======= ======= =======
level    part           power   clock sequential combinational macro   leakage energy
======== ============== ======= ===== ========== ============= ======= ======= =======
dce_lane whole          16.812  0.785 1.798      0.385         13.844  0.471   435.4
dce_lane traffic        35.411  2.507 6.563      2.644         23.696  0.460   111.7
dce_lane setup and idle 14.232  0.546 1.137      0.072         12.477  0.472   323.7
dce_x    whole          36.774  0.370 0.656      0.386         35.362  1.048   952.4
dce_x    traffic        75.411  1.693 3.629      2.708         67.382  1.043   238.0
dce_x    setup and idle 31.413  0.186 0.243      0.064         30.919  1.049   714.4
dce      whole          108.020 1.415 2.275      0.306         104.023 0.009   2,797.5
dce      traffic        223.592 1.467 2.860      2.212         217.054 0.009   705.5
dce      setup and idle 91.985  1.408 2.194      0.042         88.341  0.009   2,092.0
======== ============== ======= ===== ========== ============= ======= ======= =======

ECO revision:

============ ============== ======= ===== ========== ============= ======= ======= =======
level        part           power   clock sequential combinational macro   leakage energy
============ ============== ======= ===== ========== ============= ======= ======= =======
dce_lane_eco whole          16.818  0.785 1.800      0.389         13.844  0.472   435.5
dce_lane_eco traffic        35.445  2.508 6.573      2.668         23.696  0.461   111.8
dce_lane_eco setup and idle 14.233  0.546 1.138      0.073         12.477  0.473   323.7
dce_x_eco    whole          36.776  0.370 0.656      0.388         35.362  1.048   952.4
dce_x_eco    traffic        75.430  1.693 3.632      2.723         67.382  1.043   238.0
dce_x_eco    setup and idle 31.413  0.186 0.243      0.064         30.919  1.049   714.4
dce_eco      whole          108.045 1.415 2.276      0.308         104.047 0.009   2,798.2
dce_eco      traffic        223.761 1.467 2.862      2.223         217.209 0.009   706.1
dce_eco      setup and idle 91.990  1.408 2.194      0.042         88.346  0.009   2,092.1
============ ============== ======= ===== ========== ============= ======= ======= =======

The top's macro power is its partitions' power. In the whole workload
sign-off takes each partition's own run. For the traffic window the window
configurations of the tops state the partitions' traffic power_mw as
``power.macro_mw`` (35.4105 and 75.4115 mW, 35.4448 and 75.4298 mW in the ECO
revision), since sign-off would otherwise count the whole-workload runs. The
window run's macro_power_mw, 217.054 mW, is exactly 4 x 35.4105 + 75.4115.
These two values must be taken again whenever a partition changes.

The setup-and-idle part takes 87.8% of the time and 74.8% of the energy
(2,092.0 of 2,797.5 nJ at the base top).

Chip power by source
~~~~~~~~~~~~~~~~~~~~

The same base figures by where the power comes from, in mW:

================================================ ======= ======= ===============
source                                           whole   traffic setup and idle
================================================ ======= ======= ===============
stated memory power (``power.macro_mw``), 20     56.00   56.00   56.00
macros at 4.0 and 2.5 mW
memories by Liberty (clock pins and leakage)     34.74   106.17  24.83
lane cells, four lanes                           11.87   46.86   7.02
X cells                                          1.41    8.03    0.49
top cells                                        4.00    6.54    3.64
chip (dce)                                       108.02  223.59  91.99
================================================ ======= ======= ===============

The stated memory power is added by sign-off to each instance whatever the
activity, so no clock gating can reduce it. The memories' Liberty power is
almost all on their clock pins and follows the partition clocks alone (see
the reading below).

Power by group
~~~~~~~~~~~~~~

``scripts/power_groups.py`` sorts a power/instances.tsv by kind and unit. A
unit is the first level of the instance name (``(own)`` for the level's own
registers), and the script refuses an unparsed line, a missing column, an
unknown cell kind, an empty file or groups that do not add up to the total.
Sign-off adds the stated memory power (and at the top the partitions' power)
beyond the instance table, and ``--report`` prints that part. The tables
below are its output for the base revision, with the setup-and-idle column
computed as above. The ECO revision's groups differ by at most 0.02 mW, with
ECO 1's 64 cells at 0.001 mW and ECO 2's 17 cells at 0.002 mW (whole).

Lane, base (one lane):

====================================== ====== ======= ======= ===============
group                                  cells  whole   traffic setup and idle
====================================== ====== ======= ======= ===============
stated memory power                    3      9.000   9.000   9.000
memories u_residual (fakeregfile)      2      3.820   11.681  2.730
memory u_status (fakeram)              1      1.023   3.015   0.747
registers g_position                   2,368  1.086   3.944   0.690
clock tree                             185    0.784   2.504   0.546
logic from synthesis                   18,131 0.339   2.335   0.062
registers u_ontime                     580    0.273   1.022   0.169
registers (own)                        379    0.184   0.710   0.111
registers u_status                     431    0.158   0.522   0.107
registers u_dropped                    160    0.062   0.242   0.037
registers u_spill and u_residual       75     0.033   0.113   0.022
port and repair buffers                1,606  0.039   0.255   0.009
hold cells                             585    0.006   0.050   0.000
spare cells, clock gates, accept gates 359    0.006   0.018   0.003
total                                         16.812  35.411  14.232
====================================== ====== ======= ======= ===============

X, base:

====================================== ====== ======= ======= ===============
group                                  cells  whole   traffic setup and idle
====================================== ====== ======= ======= ===============
stated memory power                    8      20.000  20.000  20.000
memories u_banks (fakeregfile)         8      15.362  47.382  10.919
clock tree                             186    0.351   1.592   0.179
registers u_staging                    1,367  0.270   1.909   0.042
registers u_splitter                   464    0.221   0.833   0.136
logic from synthesis                   6,041  0.214   1.741   0.003
registers u_input                      204    0.087   0.405   0.042
port and repair buffers                1,182  0.138   0.862   0.038
registers u_write_rotator, u_sequencer 267    0.068   0.448   0.016
hold cells                             659    0.033   0.106   0.023
clock gates                            54     0.018   0.101   0.007
spare cells, registers (own)           172    0.010   0.034   0.008
total                                         36.774  75.411  31.413
====================================== ====== ======= ======= ===============

Top, base:

====================================== ====== ======= ======= ===============
group                                  cells  whole   traffic setup and idle
====================================== ====== ======= ======= ===============
partitions u_lane0 to u_lane3          4      67.250  141.642 56.928
partition u_x                          1      36.774  75.412  31.413
clock tree                             186    1.408   1.456   1.401
registers u_share_stage0 to 3          828    1.090   1.433   1.043
registers u_output                     621    0.824   1.052   0.793
registers u_regs                       334    0.174   0.183   0.173
port and repair buffers                3,182  0.247   1.760   0.037
registers u_edge_loss                  113    0.144   0.150   0.143
logic from synthesis                   2,893  0.058   0.445   0.004
registers u_reset and u_ring_node      100    0.027   0.026   0.027
spare cells, clock gates, hold cells   332    0.024   0.033   0.022
total                                         108.020 223.592 91.985
====================================== ====== ======= ======= ===============

The five largest groups of each level over the whole workload:

* lane: stated memory power 9.0, the residual files 3.82, the g_position
  registers 1.09, the status RAM 1.02 and the clock tree 0.78 mW.
* X: stated memory power 20.0, the banks 15.36, the clock tree 0.35, the
  staging registers 0.27 and the splitter registers 0.22 mW.
* top: the lanes 67.25, X 36.77, the clock tree 1.41, the share stages 1.09
  and the output stage 0.82 mW.

The top's own groups hardly change between the traffic and the rest. Its
clock tree, share stages and output stage run on the ungated core clock, and
draw 3.24 mW outside the traffic against 3.94 mW in it.

Registers clocked without data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each register group we count the cycles in which its clock pins are
clocked (from the CLK pins' toggle rates in run 14's activity files), the
cycles in which a row is in the group's stage (from the simulation above, the
same 3,072 at every stage of a row's path) and the difference. A still flop
draws 1.21 fJ of internal power a clocked cycle (the median of the SDFHx1
flops whose D and Q never toggle in run 14's activity, 679 in the lane and 283
at the top, from 1.208 to 1.43 fJ). The last column is that energy in the
wasted cycles, as a mean over the whole workload. The clock buffers that
drive these flops run in the same cycles and are not in it.

============ ================================== ====== ======= ====== ====== ====== ===========
level        group                              flops  clocked row    wasted group  wasted
                                                                             (mW)   clock (mW)
============ ================================== ====== ======= ====== ====== ====== ===========
dce_lane     port registers                     129    8,571   3,072  5,499  0.061  0.033
dce_lane     row pipeline, c0 to c5 (own)       248    8,571   3,072  5,499  0.121  0.064
dce_lane     status row fields (state, trim,    384    8,571   3,072  5,499  0.156  0.099
             fraction, limit)
dce_lane     positions, phase 1 and 2           2,368  8,571   3,072  5,499  1.086  0.608
             (g_position)
dce_lane     on-time stages (u_ontime)          580    8,571   3,072  5,499  0.273  0.149
dce_lane     dropped-dose pipeline (u_dropped,  160    7,477   3,072  4,405  0.062  0.033
             its counter gated)
dce_lane     spill and residual address         75     8,571   3,072  5,499  0.033  0.019
dce_x        splitter                           464    8,571   3,072  5,499  0.221  0.119
dce_x        staging, input and sequencer       169    8,571   3,072  5,499  0.078  0.043
             registers without a clock gate
dce          share stages, row fields           516    27,463  3,072  24,391 0.702  0.588
dce          share stages, status request       116    27,463  867    26,596 0.141  0.144
dce          output, blanking register          513    27,463  3,072  24,391 0.686  0.585
dce          output, clamp counter              108    27,463  3,072  24,391 0.139  0.123
dce          edge loss counter                  113    27,463  3,072  24,391 0.144  0.129
============ ================================== ====== ======= ====== ====== ====== ===========

Per lane the wasted clock comes to 1.01 mW of its 1.80 mW of registers, X
has 0.16 mW and the top 1.57 mW, which gives 5.8 mW for the chip. The 5,499
cycles that a lane wastes are 30 at the resets, 867 during status loading,
266 with ENABLE set before the first row and 4,335 after the last row. The top's
flops waste the whole status loading as well, because the core clock is not
gated at the top.

Registers that synthesis or the RTL already gates are left out, since they
are clocked in no more cycles than rows pass. They are X's write rotator,
most of its staging and input registers and part of its sequencer (54
inferred gates), the status unit's access and read registers in the lane
(its two gates), the lane's dropped-dose counter, and the shadows in u_regs
at the top.

The reading checked
~~~~~~~~~~~~~~~~~~~

The reading that this job started from, item by item, against the figures
above (base revision, whole workload unless stated):

* "The workload runs 25.9 us" is confirmed (workload_ns 25,898.3).
* "Raster traffic fills 18.9 to 21.8 us of it" is corrected. The first beat
  is taken at 18,665.3 ns and the last blank_valid cycle ends at 21,820.5 ns,
  so the traffic fills 18.67 to 21.82 us (3,155.3 ns, 3,346 cycles). 18.9 us
  is the first blank_valid row, which the bench prints as traffic_start_ns.
* "About 89% of the run is reset, status loading over the ring, and idle" is
  corrected to 87.8%. The resets take 18.6 ns (core) and 98.6 ns (ring). Ring
  accesses take 0.24 to 18.62 us, and the engine waits 4.08 us after the
  traffic with ENABLE still set, so the partitions are not idle then.
* "Chip (dce): 108.0 mW" is confirmed (108.02 mW).
* "Lane: 16.81 mW, of which 13.84 mW is macro power" is confirmed.
* "9.0 mW are the stated macro figures" is confirmed (4.0 mW for the status
  RAM and 2.5 mW for each residual file).
* "4.45 mW the memories' Liberty power" is corrected. Liberty gives the three
  memories 4.84 mW, of which 4.45 mW is internal power on their clock pins
  and 0.39 mW leakage, and 9.0 + 4.84 = 13.84 mW.
* "1.80 mW registers (4,001 flops)" is confirmed. The 4,001 flops hold 8
  spare flops beside the 3,993 registers of the design.
* "0.78 mW clock tree" is confirmed (clock_power_mw 0.785).
* "Under 0.4 mW logic" is confirmed (combinational_power_mw 0.385).
* "X: 36.77 mW, of which the eight banks draw 15.4 mW by Liberty and 20.0 mW
  stated" is confirmed (15.36 and 20.00 mW).
* X's "registers 0.66 mW" is confirmed.
* X's "clock tree 0.35 mW" holds for the clock buffers (0.351 mW). Sign-off's
  clock_power_mw is 0.370 mW, because it adds X's 54 clock gates (0.018 mW).
* "The top's own cells draw 4.0 mW" is confirmed (108.020 - 104.023 = 3.997
  mW).
* "2.28 mW registers (2,008 flops)" is confirmed. The 2,008 flops hold 8
  spare flops and the 6 flops without scan of the reset synchronizers.
* "1.41 mW clock tree" is confirmed (1.415 mW with the clock gates).
* "The memories' Liberty power is on their clock pin, with no condition" is
  confirmed. Each clock pin (clk of the fakeram, rclk and wclk of the
  fakeregfile) draws 1.345 pJ a transition with no ``when``, against 0.013 pJ
  on a signal pin. A memory enable held low therefore saves nothing in this
  model, and only a stopped memory clock does.
* "Every 128x64 bank draws the same 1.78 mW in the lane and in X although
  their accesses differ" is corrected. 1.78 mW is the internal power of a
  bank's two clock pins, the same in both partitions because both partition
  clocks open on the same enable (8,571 cycles). With leakage (0.129 mW) and
  switching, a bank draws 1.910 mW in the lane and 1.919 to 1.923 mW in X.
* "The registers draw full clock power too" is confirmed. At 1.21 fJ a
  clocked cycle, clock-pin energy with the data still makes up 88% of the
  lane's register power, 68% of X's and 98% of the top's, and the flops in
  the table above draw it in every cycle that their clock runs.

Not run, not checked
~~~~~~~~~~~~~~~~~~~~

* Only the power check ran (``--only power``), on run 14's layouts. No
  whole sign-off, no layout and no bench run of sign-off was started.
* The timeline and the row counts come from the RTL in the simulator, not
  from the gate-level run that sign-off makes. They agree with sign-off's
  figures (FIGURE lines, the partition clock's toggle rate, workload_ns).
* The memories' power rests on the kit's typical-only views and on the
  stated figures, as in run 14, so every figure here is an estimate. Glitch
  power is left out, as sign-off's note says.
* A partition's activity is that of one instance (``dut.u_lane0`` for the
  lane). The four lanes carry the same rows in the same cycles.
* The wasted-clock figures are the flops' internal energy only, at the
  median energy of still flops. The clock tree is not apportioned.
* ``scripts/power_groups.py`` was seen to fail on bad inputs (an empty file, a
  header alone, a missing column, a line with a missing field, a word in a
  number, a total that is not the sum of its parts, unknown cell names) and
  to pass on all twelve instance tables of this record. Its case is not in
  ``scripts/negative_checks.py``, whose cases are make targets of the own
  checks.

Repeating the window runs
~~~~~~~~~~~~~~~~~~~~~~~~~

In a clone at 5bde8d6 with ``build`` linked to run 14's clean build and the
window configurations copied into ``signoff/window/``, the partitions first,
at most two at a time, then the tops::

    signoff run signoff/window/dce_lane.traffic.toml --only power --out /var/cache/dhole-dce/power-base/dce_lane.traffic -j 4
    signoff run signoff/window/dce_x.traffic.toml --only power --out /var/cache/dhole-dce/power-base/dce_x.traffic -j 4
    signoff run signoff/window/dce_lane_eco.traffic.toml --only power --out /var/cache/dhole-dce/power-base/dce_lane_eco.traffic -j 4
    signoff run signoff/window/dce_x_eco.traffic.toml --only power --out /var/cache/dhole-dce/power-base/dce_x_eco.traffic -j 4
    signoff run signoff/window/dce.traffic.toml --only power --out /var/cache/dhole-dce/power-base/dce.traffic -j 4
    signoff run signoff/window/dce_eco.traffic.toml --only power --out /var/cache/dhole-dce/power-base/dce_eco.traffic -j 4
    python3 scripts/power_groups.py /var/cache/dhole-dce/power-base/dce_lane.traffic/power/instances.tsv \
        --report /var/cache/dhole-dce/power-base/dce_lane.traffic/report.json

The power checks took 392 and 401 s for the lanes, 161 and 153 s for X and
138 and 139 s for the tops (base and ECO revision).

Means
-----

The reading gives the means. Sign-off prices a memory at 1.345 pJ a clock
edge and a still flop at 1.21 fJ, whatever their enables, so only stopped
clocks save power, and the memories' clocks save most.

* Memory gates (33.2 mW of Liberty power on the memories' clock pins, chip).
  Each SRAM wrapper gets a clock gate, open with a read or write enable and
  through its partition's reset. In the RTL's workload run (a probe of our
  own counting each gate's open cycles) the residual files are clocked in
  2,938 of 27,464 cycles, the status RAMs in 3,174 and X's banks in 3,350,
  against 8,571 before.
* Partition gates (the 4,335 cycles after the traffic with ENABLE set, and
  X during status loading). X's gate opens on a beat offered and ready and
  on its own idle count, the lanes' on theirs and on status accesses. In the
  same run X is clocked in 4,187 cycles and the lanes in 4,562.
* The lane's datapath gate (1.01 mW a lane of registers clocked without a
  row, and their clock tree). The row pipeline from c0 on is clocked in
  3,105 cycles, the port registers and the status store's access side keep
  the partition clock.
* Synthesis's clock gating stays as in release 2.0 (registers of 32 bits or
  more with one enable; 54 gates in X, 11 at the top, the lane's registers
  have none of that size); every gate's test input is scan_en.
* Not taken: enables for the top's share stages and output stage (1.57 mW
  of flops clocked without a row). Tried in the attempts below, they put
  the share stages behind a synthesis gate whose output came 65 ps after
  X's launching registers, and the crosstalk bound's hold at FF missed by
  10 ps; they came out again.
* Hold cells at their cause. X's hold cells at the SRAM inputs follow the
  banks' clock arrival: release 2.0 hung the banks on nets that clocked
  them early, and the first layouts of the gated banks, later than the
  registers, took 1,163 to 1,333 hold cells. The tree step now leads each
  macro pin on its partition's mean register arrival (40 ps in X, 20 ps in
  the lane), and X pads no end that already meets the margin: 733 hold cells.
  The top's hold cells were counted again and not analysed: they rose from
  261 to 503 (the top's north band's late clock at FF is the cause listed
  since release 1.1; the partitions' later clock pins are a likely second
  one, not checked).
* Area. Power recovery after routing (repair_timing with -recover_power and
  the repair margins) sized nothing down on the routed lane in a trial on
  its database, as no path misses: the step was left out. Threshold voltage
  was not recovered by an own step either (see Not run).

Layout attempts
---------------

Every layout of this job, in order, on the dev build at 8 threads (X at 6;
the top at 8), with the lane's utilization as the flow's floorplan check
reads it and its setup under coupling at the end of its crosstalk step.

==== ============================================ ====== ================ =========================================
#    change                                       lane   lane coupled     outcome
                                                  util.  setup (ps)
==== ============================================ ====== ================ =========================================
1    RTL gates; macro gate ICGx1 at the pin,      --     --               stopped: ICGx1 drove the two 25 fF clock
     on the nearest leaf's input net                                      pins of a file at 758 ps slew (334 ps)
2    gate swapped to ICGx5                        47.6%  -3.1             files 38 ps behind the registers; hold
                                                                          cells 585 to 1,041 (+31 um2)
3    power recovery round after routing           47.9%  +2.7             recovery sized nothing; its hold repair
                                                                          at the margin added 345 cells; dropped
4    gate ICGx2 + BUFx12; macro pins tuned to     47.4%  -0.1             status RAM first hung on the root net
     the mean register arrival                                            (50 ps against 230); tuning fixed it
5    slack for area in placement and repair       47.3%  +1.2             kept for the lane then, -17 um2 of logic
6    variants of 5: a lower price of period in    47.3%  +0.8, +0.7,      none gained; lead 20: 235 fewer hold
     area; hold margin 6 ps; memory lead 20 ps           -4.7             cells, 177 more repair buffers
7    port registers behind the datapath gate,     47.6%  +4.6             600 more repair buffers; reverted
     opened by share_valid                                                (also design review CG-2)
8    lanes' own idle count, no settle count,      47.5%  -9.5             lead 0 in a copy: 47.8%
     tuner with four passes, lead 20
9    no hold padding of met ends (lane and X)     47.4%  -11.4            flat estimate -20.5 ps in lane 3 and
                                                                          reserve 98.2 ps
9b   padding back in the lane (= layout 8)        47.5%  -9.5             with the top laid out again: flat
                                                                          estimate -16.8 ps (lane 3's dropped-
                                                                          dose inflow), reserve 99.0 ps
10   slack for area off in the lane               47.6%  -3.8             plain setup +25.4 ps (was +14.1); flat
                                                                          estimate -5.0 ps, reserve 100.2 ps
10b  as 10, coupled setup margin 20 ps (a copy)   47.6%  -4.1             flat estimate -18.0 ps
11   crosstalk step may spend area on a missed    48.1%  +7.5             flat estimate +12.1 ps, hold +25.8 /
     clock, price of period 20 (coupled_closure)                          +1.5 ps; reserve 145.3 ps; but the
                                                                          lane's SLVT share 34.4% (limit 32%)
12   as 11 without threshold swaps (a copy)       48.2%  -13.3            SLVT 23.3%; not closed
12b  as 11 with SLVT cells barred (a copy)        48.3%  -7.3             SLVT 21.8%; not closed
12c  price of period 5 (a copy)                   47.6%  -4.0             SLVT 24.8%; not closed
13   price of period 10                           47.8%  +1.5             SLVT 29.3%; taken (flat: below)
==== ============================================ ====== ================ =========================================

X's layouts went from 45.0% (hold cells 1,333, banks late) to 44.4% (733
hold cells, banks led, no padding of met ends). The crosstalk estimate of
all levels flat was read with the top laid out on the partitions of layouts
8, 9, 9b, 10, 10b and 11. After 8 it missed on scan_in[1] into X's chain
(-66 and -100 ps, a func setup path into an SI pin, now false in func with
its reason in the top's SDC) and on the share stages' hold in the bound (-10
ps, from their data enables, taken out). From 9 on it missed on the lanes'
own paths, the dropped-dose inflow adder of lane 3 above all, by 5 to 20 ps,
and the accept gates' reserve fell to 98 to 100 ps: the lane's crosstalk
step ended with setup missed under coupling each time. Two causes were read
in the logs. Slack for area (layouts 5 to 9) left the lane's paths at the
margin, and the step's repair stopped early because the default price of
period in area judged further steps not worth it (RSZ-9933). Layout 11
took both away and passed the estimate at +12.1 ps, for about 600 repair
buffers and 0.5 point of the lane's utilization, but its repair had swapped
so many cells to SLVT that the lane's share rose to 34.4% against the 32%
limit. Barring the swaps, or SLVT alone, left setup missed under coupling;
a price of 10 (layout 13) closes the lane under coupling with 29.3% SLVT, and
is the one that the clean make rebuilds.

The clean make
--------------

``make signoff`` ran in a clean clone at commit eae417d with an empty build
folder, as run 14 did (``SIGNOFF_ARGS="--record -j 8"``; excerpts in
``excerpts/run15/``). Two clean makes before it were stopped: the first at
f01f506's parent, when its lane's SLVT share was found at 34.4%, and the
second at f01f506, whose lane sign-off failed on its mutants and whose make
then stopped before X and the top, so that the ECO revision could not start.
``make signoff`` now runs every level and check even after a failure.

Verdicts:

============= ======= ========================================================
configuration verdict cause
============= ======= ========================================================
dce_lane      OPEN    mutants 24 of 30 (bar 26): the pending row
dce_x         PASS
dce           FAIL    crossings: the func false path on the core chains'
                      inputs made sign-off read scan_in[3] as asynchronous;
                      mutants 25 of 30 and levels open on their rows
dce_lane_eco  FAIL    equiv: 19 registers of position 14 differ (below); rtl,
                      and gatesim on the routed netlist (stagger1, trims,
                      core_reset: a blank row one step off), from the same
                      fault; mutants open on their row; goals pass (56 cells
                      added, 14 spares connected, none moved)
dce_x_eco     FAIL    not run by the make, whose ECO recipe stops at the first
                      failed level; run by hand in the same clone afterwards
                      (557 s) without --record, so its record check compared
                      the figures with release 2.0's row and failed on power
                      (27.88 mW against 36.78) and wire length; the other 29
                      checks passed
dce_eco       --      not run: the ECO top was not laid out again
============= ======= ========================================================

The make ended with exit 2 after 4,418 s. The base's own checks all passed
but the crosstalk estimate; the ECO revision's own checks, its register
proof and its crosstalk checks did not run. After the run the ECO recipe
(``eco-signoff``) was changed to go on past a failed run or check, as
``signoff-base`` already did, and to fail at the end; that has not been run.

The false path was added to the top's constraints in this job for the
crosstalk estimate (scan_in[1] into X's chain, a setup path into an SI pin in
func). It is taken out again after the run, and that change has not been
run: the top's crossings check passed in run 14 without it.

ECO 1's equivalence failure. The lane's layout repair rebuilt one bit of
position 14's slot gate, ``accept && crossing[6]``, into a cell of its own
(``remap2627``, an AOI21 that reads ``accept_q`` and the port bit directly),
beside the gate cell. ECO 1 moves the gate cells' enables onto its decode and
leaves every other load of the accept register on the base's accept, as the
RTL patch does, so the rebuilt bit keeps the base's function and position
14's balance and limited sums differ from the patched synthesis. The accept
gate check of the base passed, since the gate cell is still there and read.
The cause is the repair's rebuilding of logic cones across the accept gate
(its ``-skip_remap`` option is set only in the crosstalk step); the fix, to
keep the gate cells' fan-out from being rebuilt, is not made in this job.

Before and after
~~~~~~~~~~~~~~~~

Base revision, release 2.0 (run 14) and release 2.1 (run 15), from
sign-off's reports and ``scripts/cell_census.py`` on the final netlists
(registers gated: those whose clock pin is reached from a clock gate through
buffers and inverters alone):

=========================== ================= ================= ================= ================= ================= =================
figure                      lane 2.0          lane 2.1          X 2.0             X 2.1             top 2.0           top 2.1
=========================== ================= ================= ================= ================= ================= =================
placed cells                25,035            25,585            10,591            10,650            8,632             9,638
cell area (um2)             3,617.9           3,665.4            1,672.2           1,687.8            1,240.6           1,348.0
utilization                 47.37%            47.76%            44.23%            44.41%            --                --
registers gated             76 of 4,001       3,859 of 4,001    1,662 of 2,322    1,662 of 2,322    192 of 2,008      192 of 2,016
                            (1.9%)            (96.5%)           (71.6%)           (71.6%)           (9.6%)            (9.5%)
clock gates                 3                 7                 54                62                11                11
clock tree buffers          185               272               186               184               186               170
hold cells                  585               525               659               733               261               503
RVT / LVT / SLVT            52.7 / 24.6 /     50.0 / 20.7 /     88.7 / 0.2 /      88.3 / 0.4 /      91.2 / 3.8 /      85.0 / 3.4 /
                            22.7%             29.3%             11.1%             11.3%             5.0%              11.6%
power, whole (mW)           16.81             12.48             36.77             27.87             108.02 (chip)     81.85 (chip)
power, traffic window (mW)  35.41             33.21             75.41             75.29             223.59 (chip)     215.03 (chip)
power, setup and idle (mW)  14.23             9.60              31.41             21.29              91.99             63.37
setup at SS (ps)            +33.9             +35.5             +33.0             +30.3             +127.6            +97.3
hold at FF (ps)             +10.7             +9.1              +5.1              +10.6             +12.7             +9.2
=========================== ================= ================= ================= ================= ================= =================

By group (whole workload / traffic window, mW, one lane; ``power_groups.py``
on run 15's tables, against the baseline's):

================================ ================= =================
group                            release 2.0       release 2.1
================================ ================= =================
stated memory power              9.000 / 9.000     9.000 / 9.000
residual files (Liberty)         3.820 / 11.681    1.482 / 10.213
status RAM (Liberty)             1.023 / 3.015     0.463 / 2.780
registers g_position             1.086 / 3.944     0.481 / 3.726
clock tree                       0.784 / 2.504     0.288 / 2.192
logic from synthesis             0.339 / 2.335     0.369 / 2.442
================================ ================= =================

X's banks fell from 15.36 to 6.69 mW over the whole workload (47.38 to 47.14
mW in the traffic window), its clock tree from 0.35 to 0.22 mW. The top's own
cells draw 4.07 mW against 4.00: its registers and tree were not gated in
this release.

The traffic window's power fell at every level, so no gate costs power while
tiles pass. The gated share of cycles in the workload (the RTL's run, a probe
of our own): X is clocked in 4,187 of 27,464 cycles and the lanes in 4,562
(8,571 before), each lane's pipeline in 3,105, the residual files in 2,938,
the status RAMs in 3,174 and X's banks in 3,350.

Not run or not met
~~~~~~~~~~~~~~~~~~

* Release mode (``signoff run --release``) was not run for any
  configuration, and ``make handoff`` was not run, for lack of time after
  the clean make.
* The lane's utilization (47.76% against 47.0%), the crosstalk estimate
  (-12.5 ps) and the mutant bars of the lane and the top (24 and 25 of 30)
  are not met; ``signoff/pending`` gives each one's cause and attempts.
* The top's crossings failure and ECO 1's equivalence failure are faults of
  this job, described above; the first is mended after the run and not
  rerun, the second is not mended.
* The partitions' traffic-window runs are ``--only power`` on the same
  layouts as the clean make (the lane's and X's final DEFs are equal to the
  dev build's, byte for byte); the window configurations include the
  whole-workload power goal, which a window's power fails, so their goals
  check says nothing.
* Threshold voltage was not recovered by a step of its own, and power
  recovery after routing sized nothing down.
* The top's doubled hold cells (261 to 503) were counted and not analysed.
* CI (``.ci/run`` in a fresh clone at commit 4397151, empty HOME) failed
  after 840 s: the project's own equivalence proof of the lane's placed
  netlist (``make equiv-dce_lane`` on place.v) ended INCONCLUSIVE (exit 2),
  with points at the residual files' write-data pins reported different and
  no trace to a port; sign-off's equivalence check of the same lane passed
  in the clean make. The same proof of the dev build's routed lane ends the
  same way (430 s), and with the core reset named in its job (held for four
  ticks) it used up its search budget at 1,478 s, still inconclusive. The
  proof's job is not changed; that is open.
