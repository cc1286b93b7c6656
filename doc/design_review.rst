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
