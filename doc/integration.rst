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
