Integration notes
=================

These notes are for placing Dhole-DCE in the datapath chip. Ports, frames and
registers are in the interface specification (Dhole-DCE interface), and the
budgets are derived in the specification (Dhole-DCE specification).

Hand-off views
--------------

``make layout`` and ``make views-dce_lane views-dce_x`` build every view
under ``build/``. Nothing of it is committed.

============================ ===================================================
view                         file
============================ ===================================================
GDS                          ``build/LEVEL/final.gds``
routed database and DEF      ``build/LEVEL/final.odb``, ``build/LEVEL/final.def``
netlist                      ``build/LEVEL/final.v`` (``final_pg.v`` with supplies)
partition abstracts          ``build/dce_x/views/dce_x.lef``, ``build/dce_lane/views/dce_lane.lef``
partition Liberty            ``build/PARTITION/views/PARTITION_{ss,tt,ff}.lib``
parasitics                   the sign-off run's extraction, ``build/signoff/LEVEL/parasitics/``
constraints                  ``constraints/LEVEL.func.sdc`` and ``LEVEL.shift.sdc``
============================ ===================================================

Each partition's Liberty view is written in a session with one corner loaded,
from its SDC without the driving cell, so that the top's own drivers time its
inputs.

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

Bring-up
--------

1. Assert ``core_rst_n`` for at least 16 core_clk cycles and ``ring_rst_n`` for
   at least 8 ring_clk cycles, with both clocks running.
2. Fill the status RAM over the ring (STATUS_CMD 4 writes one entry to every
   beamlet), then write each defective beamlet's entry. Status RAM contents are
   undefined after power-up.
3. Write STAGGER, then set ENABLE. The raster source may then offer tiles.

Status and stagger writes are refused while the engine runs. To change them,
clear ENABLE and wait for STATE.IDLE.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` at 1. Chains 0 to
3 run on core_clk through X, the four lanes in order and the top's own
registers. Chain 4 runs on ring_clk through the ring node. The SDFH cells have
only an inverting output, so the data of a chain comes out inverted once for
each cell (``scripts/scan_chains.py`` traces the chains and says how many).
