Dhole-DCE specification
=======================

Dhole-DCE is the beamlet defect compensation engine of one datapath chip of a
multi-beam mask writer. The writer's 512 x 512 beamlet array is fed by 64
datapath chips, and each chip's engine serves a 64 x 64 block of beamlets. The
engine takes tiles of 64 x 64 pixels of 8-bit dose in raster order, splits each
pixel's dose over four exposure passes, moves the dose that a defective
beamlet cannot deliver to later passes and to neighbouring pixels, and sends
one exposure row of 64 on-times every cycle on the blanking link.

The engine is built in ASAP7 at 1.06 GHz (943 ps) in three levels: the top
``dce``, one X partition ``dce_x`` and a lane partition ``dce_lane`` that is
placed four times. Ports and registers are given in the interface
specification (Dhole-DCE interface). This document fixes the function, the
schedule, the pipelines, the resets, and the floorplan and budgets.

Coordinates
-----------

A pixel is (u, k). u is its raster column, 0 to 63, and also the exposure row
that carries it. k is its raster row, 0 to 63, and also its position in that
exposure row, which is a column of the beamlet array. Lane L owns positions
16L to 16L+15. Spill moves along k inside one exposure row.

In pass p (0 to 3) exposure row u is exposed by beamlet row

    b = (u + 16p) mod 64

so every pixel sees four beamlets of its own column, 16 rows apart.

Tile schedule
-------------

All four passes of tile n run inside window n, which lasts 256 cycles. A
window is 32 rounds of 8 cycles. A round has four slots of two cycles, in the
order pass 3, pass 2, pass 1, pass 0. In round r the slot of pass p sends
exposure rows 2i and 2i+1, in that order, with

    i = (r - p * S) mod 32

S is the pass stagger in row pairs, 1 to 8. It is held as S - 1 in a 3-bit
field, so no other value can be stored, and it is written only while the
engine is idle (see Control).

Row pair i is sent by pass p in round (i + p*S) mod 32, at cycle
8 * round + 2 * (3 - p) of the window. A pass p whose i + p*S reaches 32 wraps
to the start of the window and runs ahead of pass 0. Because 3S is at most 24,
each pass wraps at most once, and the passes of row pair i run in this time
order:

* p_w, p_w + 1, ..., 3, then 0, 1, ..., p_w - 1, where p_w is the smallest
  pass with i + p_w * S >= 32;
* 0, 1, 2, 3 when no pass wraps.

The sequencer marks the first pass in time (p_w, or 0) with ``first`` and the
last pass in time (p_w - 1, or 3) with ``last``. The residual chain follows
this order. Two passes of one row pair that follow each other in time are
8S - 2 cycles apart (6 cycles at S = 1), or 8 * (32 - 3S) + 6 cycles across
the wrap, which is at least 70.

Every cycle of a window sends one exposure row, so back-to-back windows send
64 on-times in every cycle. Window n+1 starts in the cycle after window n ends
if tile n+1 is complete and ENABLE is set, and otherwise in the first cycle in
which both hold. The blanking link carries no tag. The sequence of exposure
rows on it follows from this schedule and S alone.

Raster input
------------

A beat carries 16 pixels of one raster row (``raster_data``), with the tile
tag (``raster_tile``) and the row tag (``raster_row``). Row v of a tile is
four beats with row tag v, carrying raster columns 0-15, 16-31, 32-47 and
48-63 in that order. A tile is 256 beats.

The input keeps the tag of the tile it is writing and counts beats within it.
A beat is expected when its tile tag equals that tile's tag and its row tag
equals the count's row. After the last beat of a tile, or after a core reset,
or after a tag error, the input waits for a tile start: a beat with row tag 0
and a tile tag different from that of the last tile that was started. After a
core reset there is no last tile, and any tile tag is new.

* An expected beat is written.
* A beat that is not expected is first tested as a tile start. If it is one,
  the tile being written is abandoned (it is never exposed and its half is
  overwritten) and the beat is written as beat 0 of the new tile.
* Otherwise the beat is discarded. A discarded beat increments the discard
  counter (16 bits, saturating) and sets ERROR.TAG. The input then discards
  every beat until a tile start.
* The first wait after a core reset discards in the same way and counts, and
  a beat that is not a tile start sets ERROR.TAG.

``raster_ready`` is high only when the input can take a beat: the core is out
of reset, ENABLE is set, and the half of the corner turn that the next beat
writes is free. A half is free from the cycle after the last read of the
window that used it. A beat is taken in a cycle with both ``raster_valid`` and
``raster_ready`` high. At the full input rate the first write of tile n+2
lands in the cycle after the last read of window n, so the input never stalls
the source once the engine runs.

Corner turn
-----------

The corner turn puts raster rows into exposure-row order through eight
two-port banks of 128 x 64 bits (fakeregfile_128x64), two tiles deep.
The tile parity is 0 for the first tile that X takes after a core reset and
alternates from tile to tile. A window carries the parity of its tile to the
lanes (``share_parity``), which address their residual files with it.

A bank word holds 4 raster rows x 2 raster columns. Word (m, n), with row
group m = v div 4 (0 to 15) and column pair n = u div 2 (0 to 31), holds the
pixel (u, v) at bits [16 * (v mod 4) + 8 * (u mod 2) +: 8]. It lives in bank
(m + n) mod 8 at address {tile parity, m, n div 8} (1 + 4 + 2 bits).

* Write. Beat j (0 to 3) of raster row v holds column pairs n = 8j to 8j+7
  of row group m = v div 4. The eight words lie in eight different banks. The
  write rotator turns the eight 16-bit pieces by m mod 8, and each bank writes
  its piece under a bit mask of bits [16 * (v mod 4) +: 16].
* Read. A slot reads column pair i in two cycles: row groups 0 to 7, then 8
  to 15. Each cycle reads eight words from eight different banks. The read
  rotator turns them back by i mod 8.
* Staging. The first read cycle gives raster rows 0 to 31 of columns 2i and
  2i+1 (512 bits), which are held. The second gives rows 32 to 63. Exposure
  row 2i is sent with the second read, and the 256 bits of row 2i+1 that the
  second read brought are held for one more cycle, so staging holds 768 bits.

A bank never sees a read and a write of one address in one cycle. Reads of a
window use one tile parity, and writes to that parity start only after the
window's last read.

Pass splitter
-------------

Each pass gets a quarter of the dose and pass 0 also gets the remainder:

    share(d, p, k) = floor(d / 4) + (p == 0 ? d mod 4 : 0)

A share is 0 to 66 and travels in 7 bits. ECO 2 replaces ``p == 0`` by
``p == k mod 4``.

Beamlet status and delivery
---------------------------

Each lane holds one status word per beamlet row in a 64 x 256 single-port
SRAM (fakeram7_64x256). The word at address b holds the 16 beamlets of the
lane's positions, position j at bits [16j +: 16]:

======== ====== ==========================================================
bits     field  meaning
======== ====== ==========================================================
[15:14]  state  0 good, 1 dead, 2 stuck-on, 3 weak
[13:8]   trim   gain trim, two's complement, -32 to 31
[7:0]    w      weak fraction in 1/256 (used only when the state is weak)
======== ====== ==========================================================

The gain scales an on-time by (64 + trim) / 64. A beamlet can take at most

    Cmax = floor(255 * 64 / (64 + trim)) for trim > 0, and 255 otherwise

(251 at trim 1, 171 at trim 31), so that its on-time fits 8 bits. For a
command C, let c = min(max(C, 0), Cmax). The dose delivered, E, and the
on-time sent, T, are:

========== ======================== =================================
state      delivered E              on-time T
========== ======================== =================================
good       c                        floor(c * (64 + trim) / 64)
dead       0                        0
stuck-on   255                      0
weak       floor(w * c / 256)       floor(c * (64 + trim) / 64)
========== ======================== =================================

The on-time is the limited command times the gain. The weak fraction is what
the beamlet emits for that on-time, so it enters only the delivered dose. A
dead or a stuck-on beamlet's blanker does not respond, and it is sent 0.

Residual and spill
------------------

Each pixel has an 8-bit signed residual R, kept for the passes that follow
in time. sat8(x) limits x to -128 to 127, and trunc(x) rounds toward zero.
A lane keeps R in two register files (positions 0-7 and 8-15) at address
{tile parity, u}. The row's first pass reads no residual word: the files'
read enable stays low at that pass's c0, and R is taken as 0 without a read.
Only the later passes of a row read the word that the pass before wrote.

Phase 1, for the pass's share s:

    R  = 0 at the row's first pass, else the stored residual
    D0 = s + R
    E0 = E(D0), the dose delivered for the command D0
    L0 = D0 - E0
    V  = L0 at the row's last pass, else L0 - sat8(L0)

Spill. V is split over the N nearest positions on each side, N being the
sizing parameter SPILL_REACH (1 to 3). The weights are powers of two and sum to
one half on each side:

======== ================================
N        weights at distance 1, 2, 3
======== ================================
1        1/2
2        1/4, 1/4
3        1/4, 1/8, 1/8
======== ================================

Each share is trunc(V * weight), and V_sent is twice the sum of the shares of
one side. What truncation leaves stays with the sender. A share addressed to
a position below 0 or above 63 leaves the engine and is counted as edge loss.

Phase 2. S_in is the sum of the shares that the pixel accepts. In the base
design a pixel accepts every share, unless its row refuses them: a row that
passes the top's share stages while CTRL.REFUSE_SPILL is set (Control) has
every pixel refuse every share, its own lane's and the bus slot's alike.
ECO 1 makes a pixel under a weak beamlet with w below 128 refuse every share
as well. Refused shares are dropped. The command is

    C1 = D0 + S_in - V_sent         for a good beamlet
    C1 = D0 + S_in - min(V_sent, 0) otherwise

A good beamlet spills only the part of D0 above Cmax, or above Cmax + 127
before its last pass, so it must not deliver what it has already sent. A weak
beamlet spills what it cannot deliver of D0, and it still commands D0, or it
would emit less again. A negative spill has been taken off the neighbours
and is taken off the sender's own command in both cases. Then

    E1 = E(C1)
    L1 = D0 + S_in - E1 - V_sent

and the on-time is T(C1). Before the row's last pass sat8(L1) is written back
as the residual, and L1 - sat8(L1) is dropped. At the last pass L1 is
dropped. A spill is never passed on.

Dose balance. Over a tile, the sum of the input doses equals the dose
delivered (E1 of every pixel and pass) plus the dropped dose plus the edge
loss. The reference model checks this for every tile.

Ranges. s is 0 to 66, R is -128 to 127, so D0 is -128 to 193 and L0 and V
are -383 to 193. A share is at most 192 in magnitude, and the sum of the
shares addressed to one position from one side is too, so a spill bus slot
is 10 bits signed. S_in is at most 383 in magnitude.

Counters. Each lane keeps a 32-bit signed dropped-dose counter, which wraps.
The top keeps a 32-bit signed edge-loss counter of the shares that leave lane
0 to the west and lane 3 to the east.

Lane pipeline
-------------

The residual loop is fixed at 5 clock edges from the residual read to its
write-back, so a read of the same pixel 6 cycles later sees the new value.
The status read runs one cycle ahead of c0.

===== ===============================================================
edge  work
===== ===============================================================
c-1   share and control registered at the lane port; status read address
c0    status word registered; residual read address {tile parity, u}
c1    residual out of the SRAM; D0, and the clamp of D0 begun
c2    phase 1 delivery and L0
c3    V and the shares, registered at the sender's edge (spill_*_out);
      each position's acceptance, registered beside its state and w
c4    the own lane's shares summed (S_own); S_own and the bus slot
      through the accept gate (S_in); C1 limited and the balance,
      registered
c5    phase 2 delivery, L1 and sat8, residual write presented
===== ===============================================================

Stage contents may move within the loop. The count may not.

The accept gate. In each position the own lane's shares are summed first
(S_own, 10 bits signed, at most 384 in magnitude), and S_own and the
position's bus slot reach the rest of the phase 2 arithmetic only through
the accept gate: one AND cell for each bit of S_own and one for each bit of
the slot, in a module (``dce_lane_accept_gate``) that synthesis keeps whole.
Positions 0 to N - 1 and 16 - N to 15 take a slot and have two gates; the
others have one, 160 + 20N gate cells a lane (200 at N = 2: positions 0, 1,
14 and 15 take a slot). The gate's enable is the position's accept
register (``u_phase1.accept_q``), loaded at c3 with the row's acceptance,
the inverse of ``share_refuse`` three stages after the lane port. The
sixteen positions each have their own copy, so that the enable stays local
and ECO 1's decode of the registered state and w[7], which stand in the same
position at c3, adds no register. The c3 to c4 stage keeps 100 ps of setup
slack at SS on every path through a gate's enable, for ECO 1's decode, and
meets under the crosstalk estimate too. After c5 the
on-time takes the gain in later stages and is registered at ``ontime_data``.
The lane's latency from ``share_valid`` to ``ontime_valid`` is fixed, and is
stated in the interface specification.

A residual address is never read and written in one cycle. The write of row u
lands 5 cycles after its read, and the next read of row u comes at least 6
cycles after that read. The other row of the pair is a different address.

Output
------

The top clamps each on-time to 0 to 255, counts every clamp event (16 bits,
saturating) and packs position k into ``blank_data[8k+7:8k]``. The on-time
rule keeps every on-time within 8 bits, so the clamp never acts in normal
operation. ``blank_valid`` is high in every cycle that carries an exposure
row.

Control
-------

Control is a daisy-chained ring of 8-bit frames on its own clock, ring_clk,
at 100 MHz. The ring node and its half of the handshake run on ring_clk. The
registers run on core_clk. A register access crosses by a four-phase request
and acknowledge handshake with two-flop synchronizers, with the address, data
and command held stable while the request is high, and the read data and
error flag held stable while the acknowledge is high. The frames and the
register map are in the interface specification.

The engine is idle when all of the following hold:

* ENABLE is 0;
* no window is active in X;
* no row is in the pipeline of X, of the top's share stages or of any lane,
  residual writes included.

IDLE is asserted once these have held for 8 consecutive cycles, which covers
the registered round trip between the top's registers and the partitions.
IDLE is cleared by the core reset and sets at the 12th rising edge of
core_clk after core_rst_n rises, and, with ENABLE clear, at the 10th edge
after a window's last row (a row is named by the edge that launches it, as
in the interface specification, Register write timing). A window can start
in the cycles in which a cleared ENABLE is still on its way to X. It is then
seen as busy before IDLE can assert.

* Clearing ENABLE lets the current window finish and starts no new one. With
  ENABLE at 0 the raster input takes no beat.
* CTRL.REFUSE_SPILL turns spill acceptance off. Every pixel of a refusing
  row refuses every share along the row, its own lane's and the bus slot's.
  It removes the spill between neighbouring pixels only: the residual chain
  over a pixel's four beamlets, the clamps and the on-time rule stay. Its
  use is calibration exposures, in which the dose of each pixel is to be
  seen without its neighbours' spill; no other function depends on it. It
  may be written at any time. A row takes the value that the register holds
  in the cycle in which X presents the row, which the top's share stages
  register for all four lanes in the same edge, so a row is refused whole,
  on both sides of every lane boundary. Senders still spill as before;
  every share that a refusing row receives is dropped and counted in the
  receiving lane's dropped-dose counter, so the dose balance holds with the
  bit set, cleared or changed mid-tile. A write in mid-tile may leave a
  pixel with accepting and refusing passes. The core reset clears it, so
  shares are accepted after every core reset; the ring reset leaves it.
  Software writes CTRL whole, since it also holds ENABLE. To refuse whole
  tiles it clears ENABLE, waits for IDLE, and writes ENABLE and REFUSE_SPILL
  together (0x03); it returns in the same way (0x01). After a core reset, or
  a ring reset during a CTRL write, it reads CTRL back and writes it again.
* STAGGER and the status RAM are accessed only while IDLE is asserted. An
  access at any other time is refused: nothing is written, the ring response
  carries the error flag, and ERROR.REFUSED is set.
* Status RAM contents are undefined after power-up and are kept over both
  resets. Every row must be loaded before ENABLE is first set.

Clocks
------

======== ======== ============================================================
clock    port     period
======== ======== ============================================================
core_clk core_clk 943 ps in func, 10 ns in shift
ring_clk ring_clk 10 ns in both modes, asynchronous to core_clk
======== ======== ============================================================

Uncertainty is 28 ps for setup and 8 ps for hold in both modes.

Clock gating
------------

The engine is idle for most of a writer's run: resets, status loading over
the ring and the gaps between stripes. Clocks are therefore gated at three
levels, each gate an ICG cell whose test enable is scan_en, so that scan_en
opens every gate.

=================== ================================ ================================================
gate                clocks                           open while
=================== ================================ ================================================
X's partition gate  all of X                         a beat is offered and ready, or X's idle count
                                                     is below eight
lane partition gate all of a lane                    the lanes' idle count is below eight, or a
                                                     status access is in flight
lane datapath gate  the row pipeline from c0 on,     a row is at the port register or in the
                    both phases, spill, on-times,    pipeline, the on-time or dropped-dose unit is
                    dropped dose, residual store,    busy, or the lane's reset is asserted
                    status row fields
memory gate         one SRAM                         its read or write enable is high, or its
                                                     partition's reset is asserted
synthesis gates     registers of 32 bits or more     their enable is high
                    that share an enable
=================== ================================ ================================================

The lanes' idle count, in the top's control unit, is cleared in every cycle
with a register write, X busy, a share valid out of X or in a share stage, or
a lane busy, and counts up to eight in other cycles. X's count is cleared in
the same cycles and in every cycle in which a beat is offered and ready. The
core reset clears both counts, so every gate is open through a reset and
until five edges after the partitions leave it. ENABLE alone keeps no clock
running, and the idle state of the STATE register, which needs ENABLE clear,
is a different one.

The count must reach two: a CTRL write reaches X's port register at the
first edge after it and X's ready flag at the second (the interface
specification, Register write timing), and a beat taken keeps X busy from
its window's start, two edges after the tile's last beat (Latencies). Eight
leaves six cycles of margin at the cost of six clocked cycles per idle
period.

Wake-up takes no cycle at any level. A beat offered and ready reaches X's gate
in its own cycle, so a beat offered on the first cycle after idle is taken at
the next edge, as with the clock running. This is the one enable that comes
from a port. ``raster_ready`` is a register of X and holds its value while X
is gated; it changes only after a beat or a register write, and both open the
gate. X is busy from the edge after a window starts, at least four edges
before the first share reaches a lane port, so the lanes need no beat term.
A lane's datapath gate opens in the cycle after the port register takes a
share, and c0 takes it at the next edge. Its enable comes from the lane's own
registers, as every enable but X's beat term does. A memory's gate opens in the cycle that raises its enable, for the
edge that performs the access.

A gate closes only once its registers have settled. A pipeline register may
then hold a value from the last row instead of one computed from idle inputs.
Every such value is read only under its stage's valid, and the lane outputs
that leave it (``ontime_data``) are zeroed by the top's output stage without
``ontime_valid``. Synchronous clears need a clock, so every gate is open
during its partition's reset, and the memories see the reset as before.

A memory's gate and a buffer after it stand beside the macro's clock pin. The
layout joins the gate to the net of the register tree that brings the pin to
a set lead on the mean arrival at its partition's registers (Clock budget),
so that hold at the memory's inputs needs few cells.

Resets
------

Both resets are active low and asserted asynchronously. Each enters its own
domain through a reset synchronizer that asserts at once and releases on the
second clock edge. The synchronizer's output then passes two ordinary
registers, and only their output is used by the logic, so that no register
can see the assertion in a different cycle from its neighbours. Every other
register resets synchronously, since the kit has no scan flop with an
asynchronous reset. The core reset reaches each partition through two further
registered stages in the top, and is registered again at the partition port.

Core reset alone (core_rst_n). It clears the raster input, the tile halves,
the sequencer and its window, the lane pipelines, every counter and the
control registers (ENABLE 0, S = 1, ERROR 0). ``raster_ready`` stays low until
the reset has left the partitions. The core half of the ring handshake is not
cleared. A ring access that is requested while the core is in reset, or
during which the core reset is asserted, completes with the error flag and
changes no register.

Ring reset alone (ring_rst_n). It clears the ring node and the ring half of
the handshake. The core keeps running. The core half returns to idle when it
sees the request fall, and the ring half raises no new request until it sees
the acknowledge low. An access that was in flight is done at most once. Its
response is lost with the ring node's state. A status command that the core
has started runs to its end, and the next access waits for it.

The core half of the handshake has no reset of its own. A low request brings
it back to idle within a few core cycles, from any state. Neither reset alone
can create, repeat or lose a request or an acknowledge.

Minimum lengths, with both clocks running:

=========== ================ ===================================================
reset       minimum          what it must clear
=========== ================ ===================================================
core_rst_n  16 core_clk      synchronizer 2, two registers, two stages to the
                             partitions, the partition port register and one
                             clearing edge (8), doubled
ring_rst_n  8 ring_clk       synchronizer 2, two registers and one clearing edge
                             (5), and the acknowledge's return to zero (3 ring
                             cycles after the request falls)
=========== ================ ===================================================

Where both resets are asserted, core_rst_n rises no earlier than 3 ring_clk
cycles (30 ns) after ring_rst_n falls, so that the ring node's reset takes
effect before the core registers take requests.

Modes and scan
--------------

Two modes are timed. In func, scan_en is 0. In shift, scan_en is 1 and both
clocks run at 100 MHz. Every register is scanned, except the reset
synchronizers and the first stage of each signal synchronizer. Each clock
domain has its own chains, and no chain crosses a domain. The SRAM wrappers
hold every enable low while scan_en or their partition's reset is asserted,
so that shift and random start states cause no access.

Partitions and floorplan
------------------------

========= ========= ============= ============ ======= ============= ==============
level     module    instances     cells        macros  utilization   core (um)
========= ========= ============= ============ ======= ============= ==============
top       dce       1             5,161        0                     478 x 193.6
X         dce_x     u_x           8,470        8       45%           95.0 x 94.5
lane      dce_lane  u_lane0 to 3  22,073       3       47%           80.8 x 151.2
========= ========= ============= ============ ======= ============= ==============

Cells are those of the first synthesis, before scan, clock tree and repair.
The plan estimated 10,000, 18,000 and 22,000. The lane came out at its
estimate with SPILL_REACH at 2, so the parameter stays at its planned value.
X is smaller than planned because its rotators and staging map to plain
multiplexers, and nothing was added to reach a size.

Utilization is measured on the routed layout as cells (taps included) and
macros over the core area. On this kit cell area grows by 8 to 24% from the
scan netlist to routing, and every SRAM input needs a few hold buffers, so
the cores are sized for the routed area, from the synthesized area.

* Lane. Synthesis gives 3,035 um2 of cells. The scan swap adds 10%, and
  repair, the clock tree, taps and hold buffers about 9%, which gives about
  3,600 um2 routed. With 2,118 um2 of macros (one 33.25 x 46.8 um
  fakeram7_64x256 and two 8.36 x 33.6 um fakeregfile_128x64) that is
  5,719 um2, and 47% needs 12,170 um2. The top's height sets the lane's core
  at 151.2 um, so it is 80.8 um wide (1:1.9).
* Lane, revision 2. The accept gate, the separate sum S_own and the 20
  acceptance registers take synthesis to 22,589 cells (516 more; the sum
  before the gate is built with faster adders than the merged tree was) and
  3,131.9 um2 of cells (65.7 more). Routed, the lane holds 25,035 cells and
  3,617.9 um2 of cells, 47.4% of the core against the 47% that the outline
  was derived for (46.8% in revision 1). The outline stays: the lane routes
  with no violation and meets its budgets (the run records give the
  figures).
* X. 1,309 um2 of cells grow to about 1,830 um2 routed, about 1,000 hold
  buffers included, and the eight banks take 2,247 um2. 45% needs 9,060 um2,
  a core of 95.0 x 94.5 um.
* Top. The width is 4.32 + 97.2 (X) + 10.08 + 4 x 82.94 (lanes) + 3 x 10.08
  + 4.32 = 478 um, and the height 28.08 (south band) + 153.36 (lanes) + 12.15
  (north band) = 193.6 um, or 2.47:1. The south band carries the 448 share
  bits and about 34 control bits (35 with revision 2's share_refuse), with
  cfg, scan and reset beside them, east under the lanes, with the share
  register stages and the clock spine. At half of the 36 horizontal tracks
  per um of M4 and M6, 482 bits need 26.5 um (483 in revision 2). X
  sits at the west end on the band, with the ring node, registers and reset
  logic in a region above it. The four lanes stand east of X in a row, with
  10.08 um channels. A north band 12 um tall holds the output clamp and
  registers.

Pins. At the top, raster_*, ring_*, scan_* and both resets are on the west
edge, core_clk at the southwest corner and blank_* on the north edge, with
position k above its lane in ascending order. In a lane, share_* and cfg_*
are on the south edge, ontime_* on the north, spill_* on the east and west
edges at mid height, and core_clk at the middle of the south edge. X has its
raster_* pins on the west edge and its share_* and cfg_* pins on the south.
Positions run west to east inside a lane, and the macros' pins face the
logic.

Layers. Partitions route on M1 to M6 and take their supply on M6 straps. The
top routes on M1 to M7 and has power straps on M7, M8 and M9.

These sizes were derived from the first synthesis and held at routing (see
the run records).

RTL freeze
----------

The RTL is frozen from this revision on, with the outlines below. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Revision 2 of the lane (release 2.0) is such a change. Its reason is the run
record of run 9 (ECO revision) and sign-off's pending row
dce_lane_eco:goals:cells_added: the base lane of revision 1 held no accept
gate. Its own shares entered an early adder merged with D0 and V_sent and the
bus slot three late adders, so the only cut for the gate was the 478 share
bits themselves, and ECO 1 added 743 cells against 300. Revision 2 puts the
accept gate into the base netlist, with a function of its own
(CTRL.REFUSE_SPILL, Control), and leaves the lane's outline, the loop's five
edges and every other function as they were. The top changes with it: the
CTRL bit and one register a share stage, which carries the bit to its lane.
X is not changed. From release 2.0 the frozen base of the ECOs is revision 2,
and ECO 1's counts of cells and flops are taken against it. Release 1.1
stays buildable from its commit, with its ECO revision open against
revision 1.

Release 2.1 gates clocks (Clock gating) and changes no function. Its reason
is sign-off's power report of release 2.0 (run 14, power/instances.tsv and
the power figures of each level): every SRAM drew its Liberty power on every
cycle of its partition's clock, which ran in about 31% of the workload's
cycles while traffic filled about 11%, and a lane's 4,000 registers and its
clock tree (2.6 mW of 16.8 mW) ran with them. The requirements ask for clock
gating everywhere. The RTL gains a clock gate in each SRAM wrapper, the
lane's datapath gate, and the top's two idle counts that open the partition
gates. The same release arms the RTL's
assertions from one module (``check_arm``, a count of reset cycles) in place
of the four copies of a 16-bit history; synthesis removes either form, as
nothing but the assertions reads it. The ports, the loop's five edges and
every register's value under valid are as before.

Release 2.1 is the frozen base of both ECOs from then on. X's netlist, the
lane's and all three clock trees change, X's for the first time since
release 1.1. ECO 1 and ECO 2 are made again on the new base and counted
against it with the same limits (300 cells a master, no new flop). Releases
1.0, 1.1 and 2.0 stay buildable from their commits (README).

========= ===================== =====================================
level     die (um)              core (um), derived from
========= ===================== =====================================
dce_lane  82.94 x 153.36        80.78 x 151.20, 47% routed utilization
dce_x     97.20 x 96.66         95.04 x 94.50, 45% routed utilization
dce       482.27 x 197.91       477.95 x 193.59, the partitions, bands and channels
========= ===================== =====================================

The derivations are in Partitions and floorplan above.

Clock budget
------------

Clock insertion at SS is at most 595 ps from core_clk. Each partition gets
270 ps inside: the lane's datapath gate adds a stage of about 35 ps at the
root of its tree, and the memory gates sit at the macros, level with the
leaf buffers. The lane is therefore later inside than X, by up to 80 ps, and
the top delays X's clock pin by the difference of the two partitions' views
(their clock tree latency at SS), so that both partitions' registers are
clocked together. The top gets up to 300 ps to every partition clock pin.
That leaves 25 ps in hand. Skew across all levels, macro clock pins
included, is at most 100 ps and is measured on flat timing.

The SRAM clock pins hang on the register tree behind their gates, each led
20 ps (lane) or 40 ps (X) ahead of its partition's mean register arrival, so
that hold at the memory inputs needs few cells while the read data still has
time. The flow prints each macro pin's arrival against the mean.

Every gate's enable is timed by the clock-gating setup and hold checks
against the gate's own clock pin, which stands earlier in the tree than the
registers that launch the enable. X's beat term comes from the raster ports
within their 425 ps budget and reaches X's gate at the top.

Partition port budgets
----------------------

Every partition port is registered on the partition's side, except
``spill_*_in``. Budgets count from the mean clock arrival at the registers.

============================= ========= ==========================================
ports                         budget    derivation
============================= ========= ==========================================
outputs (all)                 740 ps    the partition drives its pin within 200 ps
                              outside   of the clock; the rest of the period is
                                        the top's
share_*, cfg_* inputs         400 ps    a top register under the partition and
                                        up to 28 um of band
raster_* inputs (X)           500 ps    the top's 425 ps budget and its pin wire
spill_*_in (lane)             350 ps    250 ps from the neighbour's edge register
                                        across a 10 um channel, plus 100 ps of
                                        margin (held for ECO 1's gate in this
                                        path in revision 1; in revision 2 the
                                        slot's AND cell is in the base)
============================= ========= ==========================================

The top's ports: raster inputs 425 ps, blanking outputs 380 ps, and ring ports
5 ns both ways. ``raster_ready`` is given the raster inputs' 425 ps as an
output budget.

Hold margins
------------

Hold is checked with 8 ps of uncertainty at every corner. Each level's
layout repairs hold to 10 ps above that on global-route estimates. At the top
and in X the repair acts only on ends below the margin; it pads no end that
already meets it (the lane keeps the router's default, which may pad). Detailed
routing and extraction then take up to about 5 ps of the margin (run 7: the
top's worst end went from +10.2 ps at global route to +4.8 ps extracted).

The top is signed off alone against the partitions' views, and timed flat
with the partitions' netlists by the project's own check. The two readings
differ on paths from a core_clk input port into a partition. Port budgets
count from the mean clock arrival at the registers: at the top alone that is
the mean over the top's own registers, and flat it is the mean over the
registers of all three levels, whose partition leaves arrive earlier. At FF
the flat reference was 9.1 ps earlier (run 6: 241.7 ps against 250.8 ps), so
such a path reads about 9 ps less hold slack flat (``raster_data[122]`` into
X: +8.5 ps alone, +0.4 ps flat). Paths between registers carry no such term.
The top's 10 ps margin covers it where the repair reaches those paths; the
ECO revision re-signs the top against new partition views with the same
margin and the same base database.

Power
-----

Static IR drop is 3% per rail, shared out between the levels because their
drops add: 2.0% for the top and 1.0% for each partition. For analysis each
fakeram7_64x256 draws 4 mW and each fakeregfile_128x64 2.5 mW.

Sizing parameter
----------------

SPILL_REACH is 2 as planned, within the accepted 1 to 3. Throughput does not
depend on it.

ECO provisions
--------------

* ECO 1 (lane). The accept gate sits in the c3 to c4 stage of each
  position (``g_position[j].u_phase2.u_own_gate``, and ``u_slot_gate`` in
  positions 0, 1, 14 and 15), with the registered state and w[7]
  (``u_phase1.state_out``, ``u_phase1.fraction_out[7]``) in the same
  position and stage, and spare gates beside the residual clamp and spill
  logic. Its enable is the position's accept register. ECO 1 changes the
  accept decode and nothing else: it builds accept_q && (state != weak ||
  w[7]) from a few cells a position, and moves the gates' enables onto it.
  It needs no flop, and the 100 ps held in the stage covers the decode. The
  decode takes new SLVT cells in the base layers rather than the spares:
  under coupling, a decode of the spares' RVT single-drive cells missed
  setup on the enables by 33 to 36 ps, and one of new cells met it (run 16);
  the spares stay tied for a later metal-only change. The layout keeps the
  gate cells and the nets that they drive as synthesized, from the port
  buffers on. In run 15 a timing repair at the
  clock tree stage rebuilt a cone behind one slot gate bit from the gate's
  own inputs, so that a new cell read the accept register beside the gate
  and ECO 1 did not reach it. Every stage of the lane now checks that each
  accept register's tree drives the gate cells, its own buffers and scan
  inputs, and nothing else.
* ECO 2 (X). The remainder select is a per-position constant in the splitter.
  New flops join existing clock leaves and scan chains. ECO 2 needs no
  flops: the share of position k, floor(d / 4) + (p == k mod 4 ? d mod 4 :
  0), depends only on the row's dose and pass, which the same registers hold
  in the same cycle as before, and k is a constant of the position. The
  change picks one of four decodes of the pass where there was one, and
  holds no state. A registered decode would serve timing alone, and timing
  does not need one (the pass register to the share registers keeps over
  100 ps of setup slack at SS with the decodes built from spare gates beside
  the share registers; the ECO's run record gives the figures). The
  estimate of two flops is withdrawn. From release 2.1 the decodes take new
  SLVT cells beside the pass registers, not spares: under coupling, the
  spares' decode missed setup by up to 75 ps on release 2.1's X, and one of
  new cells kept 115 ps (run 16).
* Spare gates are placed after global placement with their inputs tied, at
  most 300 cells a master. Spare flops are placed before the clock tree, with
  their clock on the register tree, D tied and a place in a scan chain.
