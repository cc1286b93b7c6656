Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case that
was worked through the plan. The plan was then fixed, and the specification
(Dhole-DCE specification) carries the fix. A second round of cases, found by
reading the plan against the requirements, is in the second table. The last
column names the test or run that shows the fix. Bench runs are named by
their plusargs (for example ``test=stagger1``), and model cases by their
unittest name in the reference model's tests.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Spill reach 2, a dead beamlet at its last pass with V = 63 sends four
       shares of 15 and drops 63, so 3 units vanish uncounted. A stuck-on
       pixel with V = -239 sends four shares of -60 and creates 1 unit.
     - medium
     - Shares truncate toward zero, V_sent is their sum, and the remainder
       stays in the sender's L1.
     - model: ``TruncationTest`` (``test_dead_sender_last_pass``,
       ``test_stuck_sender_last_pass``) at reach 1, 2 and 3, and
       ``BalanceTest``; bench: every traffic run compares the dropped and
       edge-loss counters with the model
   * - O2
     - Trim +31 and a command of 220 give an on-time of 326, which the top
       clamps to 255, and the lane books L1 = 0, so 48 units are lost with
       only a clamp event to show.
     - medium
     - Delivery is limited to Cmax in both phases, so the excess enters the
       residual and spill path. The top clamp stays and never acts in normal
       use.
     - bench ``test=stagger8``: trims +31 and -32 under heavy residuals, clamp
       counter reads 0
   * - O3
     - A good beamlet at its last pass with D0 = -112 spills -112 and receives
       +60. Commanding D0 + S_in = -52 delivers 0, so the neighbours' dose is
       lost and the negative excess is counted twice.
     - medium
     - Phase 2 takes a negative spill off the sender's own command, and
       L1 = D0 + S_in - E1 - V_sent.
     - model: ``NeighbourTest.test_senders_beside_receivers`` and
       ``GoodSenderTest.test_negative_spill_taken_off_command``; bench
       ``test=stagger1`` with stuck-on and dead beamlets side by side
   * - O4, B3
     - Between X and lane 0 the south band carries 448 share bits, about 34
       control bits, and cfg, scan and reset: 482 bits need 26.5 um at half
       the M4 and M6 tracks, against a 22 um band.
     - medium
     - South band 28 um, top outline re-derived.
     - top global route: overflow in the band, in the run record of the top
   * - O5
     - Lane 0, position 0, dead at its last pass with D0 = 80: 40 units leave
       through the west spill bus and are counted nowhere.
     - medium
     - Spill buses carry per-target share sums, and the top counts what
       leaves lane 0 to the west and lane 3 to the east as edge loss.
     - bench ``test=stagger1``: dead beamlets at positions 0, 1, 62 and 63,
       edge-loss counter read over the ring and compared with the model
   * - O6
     - A spare scan flop with every input tied, clock included, is an
       unclocked register and an unconstrained endpoint in every revision.
     - high
     - Spare flops, where kept, are clocked from the register tree with D tied
       and a place in a chain. Spare gates alone have every input tied.
     - the constrained check of every level, base and ECO revisions
   * - L1
     - A core reset alone clears the acknowledge and read data of a ring read
       before the ring side sees them, so the ring reports 0x00 as success. A
       short reset can also replay the request.
     - high
     - The core half of the handshake is not cleared by the core reset and
       returns to idle by the handshake's own return to zero. A request that
       meets the core reset completes with the error flag.
     - bench ``test=core_reset``: the reset asserted in each cycle of a ring
       access
   * - L2
     - ENABLE cleared at S = 1 counts the engine stopped one cycle later,
       while rows 62 and 63 still read the single-port status RAM, so a ring
       status write lands on a live read.
     - high
     - Idle means ENABLE 0, no window, and every pipeline empty, residual
       writes included, held for 8 cycles. Status and stagger accesses are
       taken only when idle.
     - bench ``test=ring``: a status write in every cycle around ENABLE
       falling, with every on-time compared
   * - L3
     - A gate-level run from all ones enables read and write of one bank
       address before reset acts, which the SRAM model flags, and scan shift
       does the same. A layout SDC that holds scan_en at 1 leaves shift paths
       untimed.
     - high
     - The SRAM wrappers hold every enable low under scan_en or reset. The
       models arm their checks after a cycle with every enable low. The
       layout SDC leaves scan_en free.
     - gate-level runs from random and all-ones starts (sign-off gatesim);
       scan shift simulation; shift-mode timing
   * - L4
     - S can be written as 0, at which pass 2 reads a row before pass 3's
       write-back lands, and the latency assertion still passes.
     - medium
     - S is held as S - 1 in 3 bits, so only 1 to 8 exist.
     - bench ``test=stagger1`` and ``test=stagger8``; ``test=ring`` writes
       out-of-range values
   * - L5
     - A core reset in mid-tile takes beats 100 to 102 and loses them, and
       every later tile is split across two source tiles.
     - medium
     - After a core reset or a tag error the input discards beats, counting
       them, until a tile starts.
     - model: ``RasterInputTest``; bench ``test=tags``: a core reset in mid-tile and a dropped beat, then
       correct output from the next tile
   * - B1
     - A weak beamlet before its last pass needs about 1.6 ns for phase 1 and
       1.9 ns for phase 2 at SS, against 943 ps each.
     - high
     - The 5-edge loop spreads both phases over five cycles, the status read
       runs a cycle ahead, and the accept stage keeps 100 ps for ECO 1.
     - placed timing of the lane at SS; residual latency assertion in the
       lane, active in every bench run
   * - B2
     - Read one way, lane 0's edge register drives lane 1's whole phase 2
       through an unregistered spill input and misses by about 1 ns.
     - medium
     - Spill is registered at the sender's edge and feeds a short
       accept-and-sum stage at the receiver.
     - lane SDC budget on spill ports; flat timing across the lanes
   * - B4
     - Cores sized to 47% and 45% at synthesis area reach about 52% and 51%
       once routed.
     - medium
     - Utilization is measured on the routed layout and cores are sized for
       it.
     - the project's floorplan check on the routed layout of every level

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Read literally, a weak beamlet with w = 128 and a command of 60 is sent
       an on-time of 30 and emits 15 while the residual books 30. A stuck-on
       beamlet at trim +31 would be sent 378.
     - high
     - The on-time is the command limited to 0 to Cmax, times the gain, before
       the weak fraction. Dead and stuck-on beamlets are sent 0.
     - model: ``DeliveryTest.test_states`` and
       ``test_ontime_fits_eight_bits``; bench ``test=stagger1`` with weak
       beamlets
   * - R2
     - A ring reset asserted just before the edge that launches a write
       request reaches the address and data registers in time but the request
       register late, which creates a request with cleared address and data.
     - high
     - In each domain the synchronized reset passes two ordinary registers
       before any logic uses it, so every register sees it on one edge.
     - bench ``test=ring_reset``: the reset asserted in each cycle of an
       access; the reset structure is checked by sign-off's crossings check
       (``reset`` scheme)
   * - R3
     - With ENABLE set and the source paused, the pipelines drain, a status
       load is taken, and the last beat of the next tile then starts a window
       while the load is on its way.
     - medium
     - Idle requires ENABLE 0 as well as an empty engine.
     - bench ``test=ring``: status commands are refused while a window runs,
       and, with ENABLE set, the source paused and the pipelines drained, a
       status command at each offset from 25 cycles before to 24 cycles after
       the next tile's first beat, and again around its window start, is
       refused with ERROR.REFUSED, writes nothing, and every window is
       compared with the model
   * - R4
     - Tile 5 loses its last beat. The first beat of tile 6 is discarded, the
       second is taken as a tile start, and the rest of tile 6 is lost. After
       a core reset a first tile with tag 0 is discarded.
     - medium
     - An unexpected beat is first tested as a tile start, and after a core
       reset any tile tag is new.
     - model: ``RasterInputTest``; bench ``test=tags``
   * - R5
     - The spill input budget of 250 ps plus 600 ps of accept-and-sum logic
       leaves 65 ps of the period, not the 100 ps that ECO 1 needs.
     - medium
     - The lane SDC gives spill_*_in 350 ps, which holds the 100 ps for ECO 1
       and leaves about 480 ps of logic.
     - lane timing in func mode at SS
   * - R6
     - A good beamlet with trim +31 sends 16 of its dose to its neighbours and
       takes -48 from a stuck-on neighbour. The plan commands 142, and 126 is
       right, so 16 units are delivered twice.
     - medium
     - A good beamlet commands D0 + S_in - V_sent. The min(V_sent, 0) form
       stays for the other states.
     - model: ``GoodSenderTest.test_command_excludes_own_spill`` (command
       126 where the plan gives 142) and ``test_command_at_every_reach``;
       bench ``test=stagger1``

Review of lane revision 2
-------------------------

Revision 2 changes the lane's architecture. Each position sums its own lane's
shares first (S_own), S_own and the bus slot reach the phase 2 arithmetic only
through an accept gate, and the gate's enable is a per-position accept
register at c3, loaded from the new port ``share_refuse``, which the top's
share stages drive from CTRL.REFUSE_SPILL. The review was given the block's
requirements, the changed specification and interface specification, the
revision's RTL, ECO 1's changed RTL patch and the layout's setup reserve. It
worked ordinary operation, the limits, the mode changes and the budgets
through them. The lane was synthesized from the revision's RTL (22,589 cells,
3,993 registers, 3,131.9 um2 of cells, as stated for the revision), and that
netlist was timed at SS with ideal clocks and no wires, with and without the
reserve. No layout, bench run or sign-off check was run, and the ECO stage's
netlist edits were not reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The requirements freeze the base netlist, the clock tree and the
       placement of untouched cells, and allow an ECO at most 300 cells added
       or moved a master. Revision 2 changes the frozen base after release 1.1
       so that ECO 1 fits. Counted against the frozen lane of release 1.x,
       ECO 1 now brings 516 cells (22,589 against 22,073 at synthesis) and 20
       registers into the lane and 5 registers into the top (CTRL.REFUSE_SPILL
       and four share stage registers), which fails both the 300-cell limit
       and "no flops". Counted against revision 2 it passes (R2-15). The RTL
       freeze section also names only the lane, while the top's RTL changes
       too.
     - high
     - Revision 2 is the frozen base of release 2.0, and the specification's
       RTL freeze section gives the reason for the change (run 9's record and
       the pending row on ECO 1's cells), names the top's changes, and says
       that ECO 1 counts against revision 2 while release 1.1 stays buildable
       from its commit with its ECO revision open against revision 1. Both revisions of every
       level are built and signed off again from revision 2 by one make from
       a clean clone. The review asked for the written acceptance of the
       requirements' owner; none is recorded in the project.
     - the specification, RTL freeze; run 14 (both revisions from a clean
       clone)
   * - R2-2
     - No test sets CTRL.REFUSE_SPILL. The reference model has an ECO 1
       option but no refusing row, and every CTRL write of the top testbench
       is 0x00 or 0x01. A mutant that ties ``u_phase1.accept_q`` to 1, drops
       CTRL[1] from the write or the read-back, or delays ``share_refuse`` by
       a stage survives every bench run, and nothing shows that refused shares
       reach the dropped-dose counter.
     - high
     - The model takes a refuse flag per row, with the counters following it.
       Bench runs: a whole tile refused at S = 1 and S = 8, with dead and
       stuck-on beamlets at positions 0, 1, 14 to 17, 62 and 63 (on-times,
       dropped dose and edge loss against the model); the bit written at each
       offset within a window and between two passes of one row pair, each row
       compared with the model for the value it took; 0xFF written to CTRL
       and 0x03 read back; a core reset with the bit set (CTRL reads 0x00 and
       the next tile accepts); a ring reset with it set (CTRL reads 0x02); a
       CTRL write in the first cycle after each reset.

       Done: the model takes the setting by row; the cases hold spill
       acceptance windows whose change rows the generator proves told apart
       from their neighbours in lane 0; the bench aligns the CTRL write to the
       case's row. Not done: a write at every offset within a window, and a
       CTRL write in the first cycle after each reset.
     - model: ``RefusalTest`` (31 model tests in all); bench ``test=stalls``
       (set at row 230, cleared at 162), ``test=dense`` (59 and 193),
       ``test=stagger1`` and ``test=stagger8`` (refused windows across lane
       boundaries), ``test=core_reset`` and ``test=resets`` (CTRL reads 0,
       the next tiles accept), ``test=ring_reset`` (CTRL keeps 0x03),
       ``test=ring`` (read-back of both bits); lane and top mutants in runs 13
       and 14
   * - R2-3
     - The specification keeps 100 ps of setup slack at SS on every path
       through a gate's enable, but only the layout's repair steps hold it, as
       a maximum delay of 843 ps from the 16 accept registers, and no check
       measures it on the routed and extracted lane. On the synthesized
       netlist (ideal clocks, no wires) the worst such path,
       ``g_position[15].u_phase1.accept_q`` to
       ``g_position[15].u_phase2.balance_c4[10]``, has 120.0 ps of slack and
       20.0 ps under the maximum delay, whose required time takes the 28 ps
       uncertainty as the clock's check does, so the reserve is a full 100 ps.
       The decode's other inputs, ``u_phase1.state_out`` (104.4 ps at
       synthesis) and ``u_phase1.fraction_out[7]``, are held to nothing. A
       layout that ends with 60 ps on these paths passes every check and
       leaves ECO 1 short.
     - medium
     - An own check in ``make checks`` reads the routed base lane at SS with
       extracted parasitics, and with the crosstalk estimate, reports the
       worst slack from the accept registers and fails below 100 ps, with a
       pending row while it misses. It also reports the slack from
       ``state_out`` and ``fraction_out[7]`` to the c4 registers, and the
       specification states what these need (the reserve less the decode's
       delay), held by the layout's reserve as well.

       Done: ``make check-accept-gate`` checks the gate cell by cell in the
       synthesized and routed lane, and the accept_enable figures of the flat
       timing (func, SS) and of the crosstalk estimate hold every path from
       accept_q, state_out and fraction_out[7] through a gate cell to 100 ps
       in the base and to 0 in the ECO revision. The decode's other inputs
       get no reserve in the base, where they reach no gate; the ECO stage
       repairs them under coupling instead.
     - ``make check-accept-gate``, ``check-flat-timing`` and
       ``check-crosstalk`` (accept_enable figures); negative cases in
       ``scripts/negative_checks.py``; run 14
   * - R2-4
     - The interface gives the moment at which a CTRL.REFUSE_SPILL write
       takes effect only at an internal point (the top's share stages), so a
       bench at the top's ports cannot check a write in mid-traffic. A write
       whose header arrives at ring cycle t is executed somewhere between ring
       cycles t+3 and t+9, about 60 core cycles in which 60 exposure rows
       pass, and any of them may have taken either value. The lane port
       ``share_refuse`` also follows the register in every cycle, while every
       other ``share_*`` signal is 0 in a cycle without a row.
     - medium
     - The interface states the core cycle of a register write relative to
       its ring frame, with the synchronizers' one cycle of uncertainty, which
       row on ``blank_data`` is the first to take the new value (13 cycles
       from X's port to ``blank_valid`` by the latency table), and that the
       row at the uncertain cycle may take either value. It states that
       ``share_refuse`` carries the register's value in every cycle.

       Done in release 2.1: the interface specification (Register write
       timing) gives the core_clk edge at which a write takes effect, counted
       from the ring edge that takes its last byte, with the synchronizer's
       one edge of uncertainty, and the first row on ``blank_data`` to take
       the new REFUSE_SPILL or ENABLE. It still states that ``share_refuse``
       carries the bit in every cycle and that software changes the bit while
       IDLE is set where whole tiles must be refused.
     - the interface specification, lane ports, Register write timing and
       Where requests meet; make check-ring-write (62 REFUSE_SPILL writes at
       phases spread over a core period, 43,520 rows compared against
       engines held at 0 and at 1, and 76 ENABLE writes with raster_ready
       checked at every edge)
   * - R2-5
     - Nothing tells software how to use the bit. CTRL holds ENABLE too, so a
       write of 0x02 to start refusing stops the engine after the window. A
       calibration tile is refused whole only if the bit is written before the
       tile's first row reaches the share stages, which software cannot see
       while tiles stream. At S = 1 a write that lands between the passes of
       row pair 5 leaves its pixels with accepting and refusing passes. A core
       reset clears the bit without notice, so a calibration run that meets
       one goes on with spill accepted, and a ring reset can lose the response
       of a CTRL write that was done. The integration notes and their
       bring-up steps do not mention the bit.
     - medium
     - The specification (Control) and the integration notes give the
       procedure. CTRL is written read-modify-write. For a refused tile,
       ENABLE is cleared, IDLE is awaited and 0x03 is written, and the bit is
       cleared the same way. After a core reset, or a ring reset during a CTRL
       write, CTRL is read back and written again.
     - the specification, Control; the integration notes, Bring-up
   * - R2-6
     - The specification says that the bit serves calibration exposures in
       which each beamlet's dose is seen without its neighbours' spill. The
       requirements ask for no such function, and the bit does not isolate a
       beamlet. A pixel under a dead beamlet at a pass that is not its last,
       with s = 50, keeps L0 = 50 as its residual, and the next pass's
       beamlet, 16 beamlet rows away, is commanded 50 + 50 = 100 with the bit
       set. Only spill along the row is refused.
     - low
     - Control states what the bit removes (shares along the row) and what
       stays (the residual chain over the pixel's four beamlets), and gives
       the calibration use as the reason for the function, not as a
       requirement.
     - the specification, Control
   * - R2-7
     - The specification keeps the lane sizes of revision 1 (22,073 cells and
       3,035 um2 at synthesis) and counts the gate as 200 cells and 20
       registers. Synthesis of revision 2 gives 22,589 cells, 516 more, of
       which 296 are not accounted for, and 3,131.9 um2, 65.7 more. With the
       growth to routing of run 12 (46.8% routed from 3,066.2 um2) that is
       about 47.4% routed, above the 47% that the outline is derived for, and
       about 120,500 placed cells in the engine against about 116,000 in the
       requirements (118,193 in run 12).
     - low
     - The derivations in Partitions and floorplan are redone from revision
       2's synthesis, and its routed utilization is recorded in a run record.
       Where it stays above 47%, the README's table gives the figure against
       the target, and the outline stays.
     - the specification, Partitions and floorplan (lane, revision 2); run
       13
   * - R2-8
     - The spill input budget of 350 ps is derived as 250 ps plus the 100 ps
       that ECO 1 may take in the accept stage. In revision 2 the slot's AND
       cell is in the base, and ECO 1 changes only the enable, which reaches
       the gate at about 112 ps against the slot's 350 ps or later at
       synthesis. ECO 1 takes nothing from this path, which meets the budget
       by 9.3 ps in synthesis's estimate (``spill_east_in[0]`` to
       ``g_position[15].u_phase2.balance_c4[10]``).
     - low
     - The 350 ps stays. Its derivation in Partition port budgets, and the
       lane constraints' comment, give the 100 ps as margin for the top's
       spill wiring, no longer as ECO 1's.
     - the specification, Partition port budgets; the lane's SDC
   * - R2-9
     - Lane pipeline and ECO provisions name positions 0, 1, 14 and 15 and
       200 gate cells, which hold only at SPILL_REACH = 2. At 1 the slot
       positions are 0 and 15 (180 cells), and at 3 they are 0 to 2 and 13 to
       15 (220 cells). The RTL's SLOT parameter follows N correctly.
     - low
     - The specification states them in N: positions 0 to N - 1 and 16 - N
       to 15, 160 + 20N gate cells. The structural check of the accept gate
       takes its slot positions from N.
     - the specification, Lane pipeline; ``scripts/accept_gate.py`` reads N
       from the RTL package
   * - R2-10
     - Can a row be refused on one side of a lane boundary and not the
       other? A CTRL write at core edge w while row u is at X's port: all
       four share stages take the new value with that row at edge w + 1, each
       lane carries it beside the row through the port register and c0 to c2,
       and each position's accept register holds it at the row's c3. A bus
       slot at c3 belongs to the row that the receiving lane has at c3, so
       both sides of every boundary refuse or accept row u alike. It cannot
       happen in the base. Only ECO 1's refusal, which is per pixel, differs
       across a boundary.
     - none
     - none needed
     - bench ``test=stagger1`` and ``test=stagger8``: refused rows with shares
       across 15/16, 31/32 and 47/48, every lane's rows and counters compared
   * - R2-11
     - Loop and residual chain. The refuse bit runs in registers beside the
       row's, and none enters the residual loop, which keeps its 5 edges (c0
       read to c5 write). share_valid to ontime_valid stays 11 cycles. At
       S = 1 a row refused at one pass writes sat8(D0 - E1 - V_sent) at c5,
       which the next pass reads 6 cycles after the first read, as before.
       The S_own adder before the gate stays in the c3 to c4 stage, and
       synthesis's estimate meets the clock by 1 ps (2 ps for revision 1).
     - none
     - none needed
     - the lane's latency is unchanged in every bench run (``test=workload``
       64 on-times a cycle); run 14
   * - R2-12
     - Dose balance at reach 2 with the bit set. Lane 1's position 0
       (k = 16), dead at its last pass with D0 = 80, sends four shares of 20
       (V_sent = 80): slots 1 and 2 of lane 1's west bus carry 20 each to
       k = 15 and 14, and lane 1's positions 1 and 2 get 20 each. Lane 0's
       counter adds its inbound slots (40) to the row's inflow and its gates
       keep them out of L1, so it counts 40 dropped. Lane 1's counter takes
       D0 = 80 less 40 sent out, the sender's L1 = 80 - 0 - 80 = 0, and 40
       kept out of positions 1 and 2, so it counts 40 dropped. In all 80 in =
       0 delivered + 80 dropped + 0 edge loss. The same pixel at k = 0 gives
       40 edge loss and 40 dropped. With the bit clear the shares enter the
       receivers' L1.
     - none
     - none needed
     - model: the balance test of every tile with the bit set, cleared and
       changed; bench counters in every refusing run
   * - R2-13
     - Ranges and budgets. S_own is at most 382 in magnitude (reach 1, two
       shares of trunc(-383 / 2) = -191), within 10 bits signed (the
       specification's 384 is a bound). With the gate, C1, C1 against Cmax
       and the balance stay within about -770 to +446, within 11 bits. The
       counter's row total already adds every inbound slot, so refused slots
       need no more width. The south band takes one more bit, 483 of the 511
       that 28.08 um holds at 18.2 tracks per um. The lane's clock tree takes
       20 more sinks (3,993) and the top's 5, a change of 0.5%.
     - none
     - none needed
     - ``scripts/accept_gate.py`` (widths); run 14's routed lane
   * - R2-14
     - Mode changes. Under a core reset with the bit set in mid-tile, the
       top's registers clear it a few edges into the reset, and the six stages
       behind it (share stage, lane port register, c0 to c2 and the accept
       register, none with a reset) are filled with 0 while the clock gates
       are open under reset, well inside the 16-cycle minimum. Every row after
       the reset accepts. A ring reset alone leaves the bit, a ring write that
       meets a core reset changes nothing, and both resets together clear it.
       With ENABLE cleared the bit may be written while the lane clocks are
       gated, since it travels with each row. A status access is taken only
       while idle and never shares the handshake with a CTRL write. In shift
       the accept registers are scanned, and the core reset after shift
       clears them as above.
     - none
     - none needed
     - bench ``test=core_reset``, ``test=resets``, ``test=ring_reset``;
       scan shift in ``make checks``
   * - R2-15
     - ECO 1 on revision 2. Each accept register's QN output drives an
       inverter that drives the position's 10 or 20 gate cells, and
       ``state_out[1:0]`` and ``fraction_out[7]`` each drive an inverter in
       the same position. ECO 1's refuse = !accept_q | (state == weak &&
       !w[7]) is one AO31 cell a position (state[1] and state[0] from their
       inverters, the QN outputs of w[7] and of the accept register) in front
       of the existing inverter. That is 16 cells and no flop, against 300
       cells and no flops. The reserve covers the decode on the accept
       register's paths (R2-3 for its other inputs).
     - none
     - none needed
     - run 14: ECO 1 as built (spares and new cells, the decode and its
       buffers, under 300)

Review of clock gating
----------------------

Release 2.1 gates the core clock at three levels (the specification, Clock
gating): the top's partition gates open on new conditions, each lane gates
its row pipeline behind a datapath gate, and every SRAM wrapper gates its
macro. The review was given the block's requirements and the changed
specification, and read the RTL to confirm or refute each case. It worked
ordinary operation, the resets and mode changes, and the budgets through them.
It ran the top testbench's twelve runs on the RTL and on ten variants of the
gating logic, with a probe counting each gate's closed cycles, the four-state
run and three random start states of the reset runs. It timed release 2.0's
routed top and trial layouts of X and the lane at SS with parasitics estimated
from placement. No release 2.1 top layout, flat timing, extraction, FF corner,
equivalence or sign-off was run by the review. During the review the lane's
RTL changed once (the port registers moved behind the datapath gate, and
back again after CG-2), and both forms were read.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CG-1
     - ``raster_valid``, an input port, entered the enables of all five
       partition gates, X's directly and the lanes' through X's, although the
       section said that every enable comes from registers. On release 2.0's
       top, lane 3's gate would have had 192 ps for the OR and about 440 um
       of wire, which the existing enable over a similar span takes 355 ps to
       cross. The lanes gain nothing from the term: X is busy from the edge
       after a window starts, four edges before the first share reaches a lane
       port. It also kept every clock running while a source offered beats
       that the engine could not take (99,332 cycles of ``test=ring``).
     - medium
     - The lanes have an idle count of their own without the beat term, and
       X's term is a beat offered and ready (``raster_valid`` and
       ``raster_ready``). The specification names it as the one enable that
       comes from a port; its path to X's gate is timed by sign-off's
       clock-gating checks at the top.
     - ``make check-clock-gates`` (each gate's rule, wake-up on the first
       cycle after idle in ``idle_wake``); sign-off's slack at the top, whose
       clock-gating checks time the path; run 15's figures
   * - CG-2
     - The specification said that the datapath gate opens in the cycle after
       a share is taken at the port register, while the RTL had moved the port
       registers behind the gate and opened it on the ``share_valid`` input,
       a lane input with the 400 ps share budget against a gate clock pin
       about 150 ps ahead of the lane's registers. Neither form had an
       enable budget.
     - low
     - The port registers are back on the partition clock and the gate opens
       on the lane's own registers (a row at the port register or in the
       pipeline, the busy units, the reset), as the specification says. The
       trial with the port registers behind the gate also added about 600
       repair buffers to the lane.
     - ``make check-clock-gates``; the lane's sign-off slack, whose
       clock-gating checks time the enable
   * - CG-3
     - A gate that never closes passed every test: with X's gate, the
       datapath gates and every memory gate tied open, all twelve runs of the
       top testbench pass. Without the lane's three-cycle settle count or the
       ``!core_ready`` term all twelve pass too, and so do they with the idle
       count cut from eight to two (one fails). The specification derived
       neither number.
     - medium
     - The settle count and the ``!core_ready`` term are removed: ``row_busy``
       lasts to the last update, and the reset clears the idle counts, which
       then hold the gates open until five edges after the partitions leave
       reset. Clock gating derives the count (two edges needed, eight kept).
       The top testbench is locked, so a bench beside it checks every gate's
       rule in every cycle and the edges each gate passes after its last
       active cycle. Sign-off's mutant check left such mutants as survivors
       (three in the lane, one at the top, run 15); with more patience it
       gave the same survivors, so its analysis had finished (run 16). The
       bench beside it catches each kind but cannot run as sign-off's extra
       bench, whose build flattens the design, and a bench through the
       chip's ports alone (``make check-idle-reset``) caught none of them,
       since a gate held open changes no port; the lane's and the top's
       mutant rows stand in the pending list.
     - ``make check-clock-gates`` (all six cases; the negative cases
       gate_status and gate_memory_reset fail on doctored RTL); the gated
       share of cycles in run 15's record
   * - CG-4
     - The memory gate is slower than the buffer it replaced, and the flow
       hung it on whatever net fed the nearest leaf buffer. In the trial X,
       banks 0 to 2 hung from the root net (138 to 141 ps) and banks 3 to 7
       were clocked at 235 to 238 ps against registers at 155 to 192 ps, so
       X's own clock pins spanned 100.1 ps, all of the 100 ps allowed across
       the three levels.
     - high
     - A memory's gate and a buffer behind it stand at the macro's clock pin,
       and the tree step moves the gate to the net of the register tree that
       brings the pin to a set lead on the partition's mean register arrival
       (20 ps in the lane, 40 ps in X, for hold at the memory inputs), adding
       delay buffers if even the latest net is early; the step prints each
       pin's arrival against the mean. Flat skew is measured over every
       register and macro clock pin.
     - ``make checks`` (clock tree: skew and insertion, flat, macro pins
       included); hold at FF in sign-off at every level
   * - CG-5
     - The datapath gate adds a stage at the root of the lane's tree. The
       lane's registers moved from about 149 ps to 207 to 223 ps and its
       residual files to 248 ps in the trial, past the 230 ps that Clock
       budget gave a partition, and X and the lane now differ by about 50 ps
       where the budget asked for 20. The gates' enables had no budget.
     - medium
     - Clock budget is derived again with the gate stages (the lane's inner
       latency, the top's share, and X's pin delayed by the difference of the
       partitions' views), and states that each gate's enable is timed by
       sign-off's clock-gating check against the gate's own clock pin.
     - ``make checks`` (clock tree, insertion at most 595 ps); sign-off's
       slack at every level
   * - CG-6
     - The RTL freeze section gave the release's reason but not that the ECO
       base changes at every level, X included, whose base had not changed
       since release 1.1, nor how ECO 1 and ECO 2 are counted again, nor which
       releases stay buildable.
     - medium
     - RTL freeze states that release 2.1 is the frozen base of both ECOs,
       that X's netlist and all three clock trees change, that both ECOs are
       made again and counted against it with the same limits, and that
       releases 1.0 to 2.0 stay buildable from their commits.
     - run 15: both revisions built from release 2.1 in a clean clone, with
       each ECO's added and moved cells; run 16 again, with ECO 1's
       equivalence passing
   * - CG-7
     - Found after the review, by the idle and reset bench beside the locked
       testbench (run 16): a status command met by a core reset 18 to 24
       edges after its request has written its entry while its response
       carries the error flag, where the specification said that such a
       command changes no register.
     - low
     - The interface specification (Where requests meet) states the outcome:
       the entry is either as it was or as the command writes it, no other
       entry changes, and software reads it again. The RTL does not change.
     - ``make check-idle-reset`` (case status_reset); its negative case
       ``lane_busy`` fails on doctored RTL

Checked and sound, by the review: a beat offered on the first cycle after
idle is taken at the next edge, and without the beat term seven runs fail;
with a beat offered in every cycle X's gate never closes and the workload
keeps 64 on-times a cycle; ENABLE cleared in mid-traffic finishes the window
inside the eight cycles that the write opens; a stalled source closes X
after eight quiet cycles with its tile state held; all four lanes' datapath
gates open and close on the same edges, and a gated lane's spill outputs are
0; every reset, in idle and in traffic, finds the gates open by the third
edge; no enable depends on the ring domain; a status read, write or fill
while gated keeps the lanes clocked until the data is captured; a register
write while gated reaches X's port registers and ready flag; scan_en opens
every gate while the wrappers keep the macro enables low; the values that
gated registers hold are correct while no clock runs; the memory gates'
enables come from registers; the accept gates' reserve held in the trial
lane.
