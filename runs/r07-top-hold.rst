Hold repair at the top, read before any change
==============================================

The top synthesized to 5,115 cells and placed 17,351 (taps and fill left out)
in run 6, and flat hold at FF was +0.37 ps while the top alone read +7.7 ps.
This record reads where those cells came from and which hold paths the top
has before repair, and gives the trial of the fix. The fix is signed off in run 8, the clean sign-off of every level.

How the paths were read
-----------------------

``flow/steps/hold_paths.tcl`` (committed) loads a stage of the top, times it
at FF and SS with the same two corners and SDC as the flow, and puts every
end below the flow's 10 ps hold margin into a class by where its path starts
and ends, with the clock arrival at the launching and capturing register (or
partition clock pin). It was run twice on run 6's databases:

* ``FLOW_HOLD_STAGE=place``: the placed top with its clock tree built as the
  cts step builds it, before any hold repair, on placement estimates;
* ``FLOW_HOLD_STAGE=global_route``: the cts step's database, globally routed,
  with the route step's design and setup repair, up to its hold repair.

``scripts/view_hold.py`` lists the hold requirement and the fastest
clock-to-output that each partition's FF view gives at its pins.

Where the cells came from
-------------------------

The route step's log and the routed netlist of run 6, by kind:

==================================== ========= ============================
cells added after synthesis           count    by
==================================== ========= ============================
hold cells (``hold*``, HB and BUF)    2,888    hold repair: 251 at cts,
                                               2,637 at route
buffers of long wires                 7,359    design repair against
                                               crosstalk noise: 1,449 at
                                               placement, 5,910 at global
                                               route
tap cells                             8,577    the floorplan (not counted
                                               as placed cells)
==================================== ========= ============================

So about 2,900 of the added cells were hold cells, not 6,300, and most of the
rest were the router's crosstalk buffering ("Found 1497 long wires",
RSZ-9976 warnings about wires "among hardened blocks").

Hold ends before repair, by class
---------------------------------

At FF, on global-route estimates, after the cts step's repair (208 ends below
10 ps; SS had one end below it, at +5.0 ps):

============================================= ====== ======== ================
class (launch -> capture)                     ends   worst    clock arrival
                                                     (ps)     launch/capture
============================================= ====== ======== ================
lane ``ontime_data`` -> north band output      150    0.0      193 / 299
lane ``cfg_status_rdata`` -> share stages       31   -4.7      197 / 297
lane ``spill_west_out`` -> edge-loss counter     9   +3.3      198 / 296
share stage -> share stage (scan shift)          4  -13.7      290 / 306
edge loss, output, regs (scan shift)             8   -9.0      ~290 / ~298
other                                            6   +1.7
============================================= ====== ======== ================

The launch arrival of a lane class is at the lane's clock pin. The lane's FF
view adds its own tree: its fastest clock-to-output is 130 to 155 ps
(``ontime_data`` 138.9 ps), and its inputs ask 50 to 63 ps of hold at the pin.
X's view gives 142 to 163 ps out and 36 to 68 ps of hold. No end from X's
share outputs to the south band, from the stages into the lanes, or on the
spill links between lanes was below the margin.

The on-time class holds the cause. The 512 on-time bits run from the lanes'
output registers to the north band's registers, which the top's tree clocks
about 28 ps after the lanes' inner leaves at FF. Their hold slack lay between
0 and about 15 ps: 150 of them below the 10 ps margin, the rest just above.

What the hold repair did
------------------------

After the route step's repair, each of the 512 bits had two to four delay
cells in front of its register (bit 0: four, 67 ps), and those ends read +45
to +65 ps of hold at global route. 2,624 hold cells went in for 208 failing
ends. The router's hold repair pads ends that already meet the margin unless
told not to (its option that keeps nothing in hand at such ends). With that
option, the same step on the same database inserted 213 hold cells and every
end still reached the margin (+10.2 ps); the on-time ends came to +11 to
+26 ps.

The crosstalk buffering is the router's own: its design repair buffers long
wires among hardened blocks even without a sign-off aim. No limit of the
specification or of sign-off bounds crosstalk. With it off, design repair at
global route added no buffer, and setup at global route went from +39.8 to
+92.4 ps.

Trial from the floorplan
------------------------

Both settings are the top's repair policy in its flow setup
(``hold_pad_met 0``, ``noise_repair 0``, commit 6357a8a); the router's
options for them stand in the tools folder. Slew, capacitance and fanout
repair are unchanged, and the partitions keep the router's defaults. A trial
of the top from run 6's floorplan, at 8 threads:

============================= ================ ================
figure                        run 6            trial
============================= ================ ================
hold cells                    2,888            529
buffers (BUF)                 9,027            1,478
placed cells (no taps, fill)  17,351           9,055
setup at SS, flow extraction  +61.6 ps (run 1) +122.3 ps
hold at FF, flow extraction   +6.8 ps (run 1)  +4.8 ps
flat hold at FF               +0.37 ps         +4.87 ps (own
                                               extraction)
============================= ================ ================

The trial's worst hold end is a scan shift path inside the north band, whose
margin of 10 ps at global route came out 5.4 ps lower after extraction. The
flat run of the trial used the checks' own extraction of the top, which left
three scan-out nets without parasitics (``unannotated_nets`` 3, a failure of
that check). The cause was a net named like the scan_out port that was not
the port, which sign-off's structure check then failed in the first clean
run; it is renamed since f674c5b (run 8). Run 8 reproduced the trial's top
layout: setup +129.7 ps and hold +4.9 ps at sign-off, flat hold +4.87 ps.

The 7 ps between the top alone and flat
---------------------------------------

In run 6 the worst hold end was the same in both readings: ``raster_data``
into X's input registers (``raster_data[122]``: +8.5 ps at the top alone,
+0.37 ps flat). Port budgets count from the mean clock arrival at the
registers. At the top alone that is the mean over the top's own registers,
and the reference pin arrived at 250.8 ps at FF; flat it is the mean over the registers of all
three levels, the partitions' included, and the reference pin (a lane
register) arrived at 241.7 ps. The input's hold window therefore opens 9.1 ps earlier
flat. X's view gave a hold requirement of 60.0 ps at the pin, which the flat
path reproduces within about 1 ps (X's own clock path of 100.2 ps, its data
path of 44.3 ps and the flop's 3.0 ps). So the difference is where the port
budget counts from, and it applies to every core_clk input into a partition;
paths between registers have no such term.

Not done
--------

* The clock of the north band's registers was not moved toward the lanes'
  inner leaves, which would take the remaining on-time ends off the repair
  and cost setup on the same paths; the 529 hold cells were kept instead.
* The crosstalk that the removed buffers guarded against is not analysed by
  the flow or by sign-off.
