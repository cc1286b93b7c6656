Integration notes
=================

These notes are for placing Dhole-DCE in the datapath chip. Ports, frames and
registers are in the interface specification (Dhole-DCE interface), and the
budgets are derived in the specification (Dhole-DCE specification).

Hand-off views
--------------

``make handoff`` builds the views of every level under
``build/handoff/REVISION/LEVEL/``, from the routed layouts that ``make
layout`` makes (and makes first if they are out of date). Nothing of it is
committed. Each level's folder holds:

============================ ===================================================
view                         file
============================ ===================================================
routed database and DEF      ``final.odb``, ``final.def``
GDS                          ``final.gds`` (the top's holds the partitions' GDS)
netlist                      ``final.v``, and ``final_pg.v`` with supplies
parasitics                   ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
constraints                  ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
abstract                     ``views/LEVEL.lef``
timing views                 ``views/LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
pin order                    ``LEVEL.pins``: edge, order along it, name,
                             direction, layer and centre of every signal pin
============================ ===================================================

* The kit has one extraction rules file, so the three SPEF files hold one
  extraction of the routed layout, with the platform's via resistance.
* The SDC files are the project's constraints (``constraints/LEVEL.MODE.sdc``)
  as the timer reads them on the routed layout with its clock tree. The port
  budgets there count from the mean clock arrival at the level's registers;
  in the written files that reference is a register's clock pin of this
  layout, so they need none of the project's Tcl. The reasons for each
  exception are in the project's constraints, not in the written files.
* Each Liberty view is written in a session with one corner loaded, from the
  level's SDC without its driving cell, so that the instantiating level's own
  drivers time the inputs.

Spill acceptance (release 2.0)
------------------------------

Release 2.0 brings revision 2 of the lane and one control bit, CTRL[1]
REFUSE_SPILL (the interface specification, Registers; the specification,
Control). With the bit set, every pixel of the rows that X sends refuses
every share along the row, its own lane's and the spill bus's, and the
refused dose goes to the receiving lane's dropped-dose counter: the dose
balance holds as before. It is meant for calibration exposures. It does not
stop the residual chain over a pixel's four beamlets. For the chip's
software:

* CTRL holds ENABLE as well, so CTRL is written whole: 0x03 runs with
  spill acceptance off, 0x01 with it on.
* A write takes effect at a core_clk edge that the interface specification
  (Register write timing) gives from the ring edge that takes the write's
  last byte, 15 or 16 core edges later; one row on ``blank_data`` may take
  either value. Whole tiles are refused by clearing ENABLE, waiting for
  STATE.IDLE and writing 0x03 (and back with 0x01 in the same way).
* The core reset clears the bit; the ring reset leaves it. After a core
  reset, or a ring reset in the middle of a CTRL write, software reads CTRL
  back and writes it again.

The lane gains one input port, ``share_refuse``, on its south edge among the
``share_*`` pins, which the top's share stages drive. Ports of the top, frames,
latencies and throughput are those of release 1.x.

What each revision changes:

============ ============================================= ==================================================
revision     function                                      layout
============ ============================================= ==================================================
base         spill accepted unless REFUSE_SPILL is set     every level laid out again from revision 2's RTL;
(release                                                   X byte-identical to release 1.1
2.0)
ECO          also refused under a weak beamlet with w      the lane's accept-gate enables moved onto ECO 1's
             below 128 (ECO 1); remainder to pass k mod 4  decode (spares and new cells, placement, clock tree
             at position k (ECO 2)                         and pins of the base kept); X as in release 1.1's
                                                           ECO revision; the top's database is the base's
============ ============================================= ==================================================

Clock gating (release 2.1)
--------------------------

Release 2.1 gates the core clock inside the block (the specification, Clock
gating) and changes no function: ports, frames, registers, latencies and
throughput are those of release 2.0. Release 2.1 (commit 0101241, run 16)
has SIGNOFF PASS at X and is SIGNOFF OPEN at the lane and the top, in both
revisions, on the mutant draw that the clock gates moved (the README's
status); release 2.0 is the last release with SIGNOFF PASS at every level.
For the chip:

* The block draws its clock power mostly while tiles pass. X's clock runs
  while a beat is offered and ready and for eight cycles after the last
  activity, the lanes' while rows or status accesses are in flight, each
  lane's row pipeline while it holds a row, and each SRAM's only in the
  cycles that access it. ENABLE alone keeps no clock running.
* Wake-up takes no cycle: a beat offered on the first cycle after idle is
  taken at the next edge, and ``raster_ready`` holds its value while X's
  clock is stopped.
* ``scan_en`` opens every clock gate, so shift clocks every register and
  macro as before; the SRAM enables stay low during shift and reset.
* The supply current now follows the traffic more closely: run 16's record
  gives the power over the traffic window and over the rest of the workload
  (chip 214.5 mW in the window, 63.4 mW in setup and idle, 81.8 mW over the
  whole workload; estimates, on the typical-only SRAM views).
  Static IR drop is judged at the workload's mean power, as before.

The ECO revision
----------------

``build/handoff/eco/LEVEL/`` holds the same views for the ECO revision (ECO 1
in the lane, ECO 2 in X; the specification, ECO provisions). For the chip:

* Function. A pixel under a weak beamlet whose w is below 128 refuses every
  share, from its own lane and over the spill bus, and the refused dose goes
  to its lane's dropped-dose counter, so the dose balance holds as before
  (ECO 1). The remainder of a pixel's dose split goes to pass k mod 4 of
  position k instead of pass 0 (ECO 2). On-times and the dropped-dose
  counters differ from the base revision's for the same tiles and status
  map; ports, frames, registers, latency and throughput do not. No register
  tells the two revisions apart.
* Layout. The top's database, netlist and DEF are the base revision's; only
  its GDS is merged again with the partitions' new layouts. Each partition
  keeps its outline, pins, pin order, clock tree and the placement of its
  untouched cells; the ECO cells stand in its base layers (spare cells where
  they served, new cells otherwise), so the partition's GDS changes on the
  base layers too, not only in metal. In run 14 ECO 1 added 74 cells to the
  lane (10 spares connected, none moved) and ECO 2 17 cells to X; on release
  2.1's base (run 17) ECO 1 adds 70 new cells and ECO 2 26, with no spare:
  decodes of the spares' slow cells missed setup under coupling (run 16).
* Timing views. ECO 1 changes only the enable of the accept gates, behind
  the c3 registers, so the lane's Liberty views move little: in run 14, by at
  most 2.1 ps at SS (``scan_in[0]``) and 0.9 ps at FF on every arc that keeps
  its form; three ``spill_west_out`` bits have tables of another size. In
  X's views (ECO 2) the changes read were fractions of a picosecond (run 10).
  The top is signed off again against these views with the same margins.
* Status. The ECO revision of release 2.0 has SIGNOFF PASS at every level
  (run 14). That of release 2.1 has SIGNOFF PASS at dce_x_eco and is
  SIGNOFF OPEN at dce_lane_eco and dce_eco on the base's mutant rows (the
  README's status and run 17).

Placing the block
-----------------

* The die is a rectangle of about 482 x 198 um. Raster, ring, scan and reset
  pins are on the west edge, core_clk is at the southwest corner, and
  ``blank_data`` is on the north edge with position k above its lane.
* Signals use M1 to M7. M8 and M9 carry the supply straps, which are the
  block's supply pins. The chip's bumps should feed them directly: the
  block's share of static IR drop is 3% less what the chip's grid takes above
  M9.
* core_clk should arrive at the southwest corner. The block's insertion delay
  at SS is at most 595 ps to every register and SRAM clock pin, and the chip's
  tree should match it for the neighbours that exchange raster and blanking
  data with the block.

Clock entry and insertion
-------------------------

Figures of run 8 at SS, the extracted top, unless named otherwise.

* core_clk enters at the southwest corner and the top's tree brings it to
  X's clock pin at 218 ps and to the lanes' pins at 228 to 247 ps. Inside,
  the partitions' views give 148 to 170 ps (lane) and 161 to 185 ps (X) from
  the pin to their registers, over the range of clock-pin slews in the views
  (at FF: 98 to 109 ps and 104 to 116 ps). A partition placed elsewhere
  expects its pin to be clocked so that its registers meet the top's, which
  the top's tree did with X's pin held back by the difference of the two
  inner trees.
* Over all three levels the insertion runs from 361 to 421 ps at SS (skew
  60.6 ps, flat timing, run 14), within the specification's 595 ps. With
  release 2.1's clock gates it runs from 452 to 513 ps (skew 60.1 ps, run
  16); the figures above for the partitions' pins and inner trees are
  release 2.0's.
* ring_clk enters on the west edge and clocks only the top's ring node; its
  mean arrival is 106 ps at SS.

Crosstalk
---------

Sign-off times without crosstalk, and the hand-off's timing views and SPEF
files hold none: they are plain extractions. The layout of each level
repairs setup and hold again under the router's timer with coupling by
timing windows, and the project's own checks time all levels flat under the
same timer and under a bound (the README, ``make check-crosstalk``). In run
14, under the estimate, the base revision met setup by 7.4 ps at SS and
hold by 21.6 ps at SS and 3.8 ps at FF. In run 16 (release 2.1) it met hold
(26.9 ps at SS, 8.6 ps at FF) and missed setup: by 73.6 ps on func setup
into the SI pins of X's chains, by 15.9 ps on ``raster_valid`` into X's
partition clock gate, and by under 2 ps on two lane paths. Each partition's
ECO stage repairs its own cells under the same timer, and ``make
eco-check-crosstalk`` holds the ECO revision to the same estimate, which in
run 17 misses only on the same SI paths (the README). For the chip:

* The estimate reads the block alone. The abstract blocks every layer that
  the block uses for signals over its whole area, so the chip's wires can
  couple only at the pins and from above; the estimate sees neither, and the
  chip's own crosstalk analysis should take the pins' neighbours in.
* ``raster_valid`` has the least setup margin of the block's inputs: 43.3 ps
  at SS without coupling and -15.9 ps under the estimate, against the
  constraints' 425 ps of input delay after the core clock's mean arrival.
  Until the block's layout mends it, the chip should bring it at least
  16 ps earlier than the constraints allow.
* The ring inputs have the least hold margin of the block's ports under coupling
  at the top: the layout held them to 40 ps of hold uncertainty in its repair,
  as the flat estimate asks about 25 ps more hold at their registers than the
  top's own view. The chip's ring wiring should leave their minimum input
  delay at 0 or more, as the constraints state.

Resets
------

Both resets are asynchronous at the pins and enter their own synchronizers;
each domain's synchronized reset passes two ordinary registers before any
logic uses it. ``core_rst_n`` must stay low for at least 16 core_clk cycles
and ``ring_rst_n`` for at least 8 ring_clk cycles, with both clocks running.
Where both resets are asserted, ``core_rst_n`` rises no earlier than 3
ring_clk cycles (30 ns) after ``ring_rst_n`` falls, so that the ring node's
reset takes effect before the core registers take requests. The timing of
both pins is bounded to one period of their clock; removal and hold at the
raw pins do not apply.

Scan chains
-----------

Five chains, ports ``scan_in[4:0]`` and ``scan_out[4:0]``, enable ``scan_en``
(1 in shift; in functional mode 0, held by case analysis in the func SDC).
Chains 0 to 3 run on core_clk through X (580 or 581 flops), the four lanes in
order (1,000 or 1,001 flops each) and the top's own registers, 5,059 to 5,065
flops each (run 14). Chain 4 runs on ring_clk through the ring node (85
flops). Each
partition's chains enter at its ``scan_in[3:0]`` and leave at its
``scan_out[3:0]``.

Supplies and IR drop
--------------------

VDD and VSS are the only supplies. Each partition's grid ends on M6 straps,
which are its supply pins; the top's M7 straps cross them at half the base
pitch, and its M8 and M9 straps are the block's supply pins. The
specification shares 3% of static IR drop per rail between the levels: 2.0%
for the top and 1.0% for each partition. Run 8 read 1.49% at the top and
0.50% (lane) and 0.47% (X) inside the partitions, with each SRAM at the
specification's analysis power (estimates, as the SRAM views are typical
only).

Bring-up
--------

1. Assert ``core_rst_n`` for at least 16 core_clk cycles and ``ring_rst_n`` for
   at least 8 ring_clk cycles, with both clocks running, and release
   ``core_rst_n`` no earlier than 3 ring_clk cycles (30 ns) after
   ``ring_rst_n`` falls (Resets).
2. Fill the status RAM over the ring (STATUS_CMD 4 writes one entry to every
   beamlet), then write each defective beamlet's entry. Status RAM contents are
   undefined after power-up.
3. Write STAGGER, then set ENABLE (CTRL = 0x01; 0x03 runs with spill
   acceptance off). The raster source may then offer tiles.

STAGGER writes and status commands are refused while the engine runs. To
change them, clear ENABLE and wait for STATE.IDLE.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` at 1. Chains 0 to
3 run on core_clk through X, the four lanes in order and the top's own
registers. Chain 4 runs on ring_clk through the ring node. The SDFH cells have
only an inverting output, so the data of a chain comes out inverted once for
each cell (``scripts/scan_chains.py`` traces the chains and says how many).
