Dhole-DCE interface
===================

This is what is seen at the ports and registers of Dhole-DCE and of its two
partitions. The function behind them is in the Dhole-DCE specification. All
buses are little-endian, and signed values are two's complement. Every port
of the core domain is sampled and driven on the rising edge of core_clk, and
every ring port on the rising edge of ring_clk.

Top ports (dce)
---------------

================= ===== ====== ========= ===========================================
port              dir   width  clock     meaning
================= ===== ====== ========= ===========================================
core_clk          in    1                core clock, 943 ps
core_rst_n        in    1      async     core reset, active low
raster_valid      in    1      core_clk  a beat is offered
raster_ready      out   1      core_clk  the beat is taken when both are high
raster_data       in    128    core_clk  pixel of raster column 16j + q at [8q+7:8q]
raster_tile       in    8      core_clk  tile tag
raster_row        in    6      core_clk  row tag, the beat's raster row v
blank_valid       out   1      core_clk  an exposure row is sent
blank_data        out   512    core_clk  on-time of position k at [8k+7:8k]
ring_clk          in    1                ring clock, 10 ns
ring_rst_n        in    1      async     ring reset, active low
ring_in_valid     in    1      ring_clk  a frame byte arrives
ring_in_data      in    8      ring_clk  frame byte
ring_out_valid    out   1      ring_clk  a frame byte leaves
ring_out_data     out   8      ring_clk  frame byte
scan_en           in    1                shift when high; 0 in func
scan_in           in    5      per chain chains 0 to 3 on core_clk, 4 on ring_clk
scan_out          out   5      per chain as scan_in
================= ===== ====== ========= ===========================================

``raster_ready`` does not depend on ``raster_valid`` in the same cycle. A
source may hold a beat offered for any number of cycles. ``raster_ready``
falls 5 core_clk cycles after ``core_rst_n`` falls, when the reset reaches X,
and beats taken before that are lost with the open tile. ``blank_valid`` can
not be stalled. ``blank_data`` is 0 in a cycle without ``blank_valid``.

In the SDC every input is driven by BUFx4_ASAP7_75t_R (the same at the
partitions' ports in their own sign-off, and none when their timing views are
written), and every output drives 10 fF at the top and 5 fF at a partition.

X partition ports (dce_x)
-------------------------

================= ===== ====== =====================================================
port              dir   width  meaning
================= ===== ====== =====================================================
core_clk          in    1      gated core clock from the top
core_rst_n        in    1      synchronous core reset from the top's reset stages
raster_valid      in    1      as at the top
raster_ready      out   1      as at the top (registered here)
raster_data       in    128    as at the top
raster_tile       in    8      as at the top
raster_row        in    6      as at the top
share_valid       out   1      a row of shares is sent
share_first       out   1      this pass is the row's first in time
share_last        out   1      this pass is the row's last in time
share_row         out   6      exposure row u
share_parity      out   1      tile parity of the window
share_beam_row    out   6      beamlet row b = (u + 16p) mod 64
share_dose        out   448    share of position k at [7k+6:7k]
cfg_enable        in    1      ENABLE
cfg_stagger       in    3      S - 1, static while the engine runs
cfg_busy          out   1      a window is active or a row is in X's pipeline
cfg_discard       out   1      one cycle for each discarded beat
cfg_discard_count out   16     discarded beats, saturating
scan_en           in    1      shift
scan_in           in    4      chain inputs
scan_out          out   4      chain outputs
================= ===== ====== =====================================================

Lane partition ports (dce_lane)
-------------------------------

N is SPILL_REACH. Slot j (1 to N) of a spill bus is bits [10j-1:10j-10].

================= ===== ====== =====================================================
port              dir   width  meaning
================= ===== ====== =====================================================
core_clk          in    1      gated core clock from the top
core_rst_n        in    1      synchronous core reset from the top's reset stages
share_valid       in    1      as from X, one register stage later
share_first       in    1
share_last        in    1
share_row         in    6
share_parity      in    1
share_beam_row    in    6
share_dose        in    112    share of local position j at [7j+6:7j]
share_refuse      in    1      the row refuses every share (CTRL.REFUSE_SPILL)
ontime_valid      out   1      an exposure row's on-times
ontime_data       out   144    on-time of local position j at [9j+8:9j], 0 to 511
spill_west_out    out   10N    slot j: shares for position 16L - j
spill_east_out    out   10N    slot j: shares for position 16L + 15 + j
spill_west_in     in    10N    slot j: shares for local position j - 1
spill_east_in     in    10N    slot j: shares for local position 16 - j
cfg_status_req    in    1      one cycle: start a status access
cfg_status_write  in    1      1 write, 0 read
cfg_status_fill   in    1      with write: write the entry to all 16 positions of row b
cfg_status_addr   in    6      beamlet row b
cfg_status_pos    in    4      local position j
cfg_status_wdata  in    16     entry to write
cfg_status_rdata  out   16     entry read, valid 6 cycles after the request
cfg_busy          out   1      a row is in the lane's pipeline
cfg_dropped       out   32     dropped-dose counter, signed, wrapping
scan_en           in    1
scan_in           in    4
scan_out          out   4
================= ===== ====== =====================================================

Every ``share_*`` output of X and every spill bus of a lane is 0 in a cycle
that carries no row. A lane's ``share_refuse`` is the top's: it carries
CTRL.REFUSE_SPILL in every cycle, with or without a row. Lanes run in lockstep:
the slots on a bus belong to the row that the receiving lane has at c3 in the
same cycle. A status access is taken only while the engine is idle. A write
reads the word, replaces the entry and writes the word back. A fill writes
the word without reading it. The read data of a write is that of the entry
before the write. A new request may follow 6 cycles after the last.

Latencies
---------

===================================================== =========
from, to                                              cycles
===================================================== =========
beat taken to its bank write                          2
last beat of a tile taken to its window's start       2
window start to the first share_valid at X's port     5
share_valid at X's port to share_valid at a lane      1 (the top's share stage)
CTRL.REFUSE_SPILL to share_refuse at a lane           1 (the top's share stage)
share_valid at a lane port to ontime_valid            11
ontime_valid to blank_valid                           1
cfg_enable at X's port to a window, a tile waiting    2
===================================================== =========

``blank_valid`` is lane 0's ``ontime_valid`` registered. Lanes run in lockstep.

In ring cycles, a frame whose header arrives in cycle t is forwarded from
cycle t+5, and the response to a plain register access leaves from cycle
t+9. A status command 1 to 3 answers at t+10, and a fill of every row (command
4) at about t+63. A refused status command answers as a plain access, from
t+9. The core executes a register access in one cycle, a status access in 9
cycles, and a fill of every row in 9 cycles a row.

Register write timing
---------------------

A register write takes effect at a core_clk edge that follows from its ring
frame. If the frame's header arrives in ring cycle t, the ring_clk edge of
cycle t+3 takes its last byte, and the ring node raises its request at the
edge of cycle t+4. C is the first rising edge of core_clk after that ring
edge. The request passes the registers' two-flop synchronizer
(``u_regs.u_req_sync``, ``stage1_q`` and then ``stage2_q``) and the decode and
execute cycles, and the register holds the written value from edge C+4. A
read returns the register's value of edge C+2. When C falls within the setup
window of ``stage1_q``, that flop can go metastable and resolve to the old
level, and every edge below is then one later. In both cases the register has
changed before the ring edge of cycle t+5.

A row or a level is named by the core_clk edge that launches it, so the row of
edge C+17 is the one that ``blank_valid`` carries in the cycle after that edge.

============================================= ========= ================= ===============
effect                                        from edge synchronizer late edges after t+3
============================================= ========= ================= ===============
the register holds the written value          C+4       C+5               15 or 16
X presents rows with the new REFUSE_SPILL     C+4       C+5               15 or 16
``blank_data`` rows with the new REFUSE_SPILL C+17      C+18              28 or 29
``raster_ready`` follows the new ENABLE       C+6       C+7               17 or 18
window starts follow the new ENABLE           C+6       C+7               17 or 18
============================================= ========= ================= ===============

The last column counts core_clk edges after the ring edge of cycle t+3, at
943 ps and 10 ns. C is the 11th of them when it lies within 373 ps of the
request's edge (11 x 943 ps - 10 ns) and the 12th otherwise. A late
synchronizer needs C close to that edge, so it stays within the same two
counts.

A row takes REFUSE_SPILL as the register holds it in the cycle in which X
presents the row, in all four lanes alike, and reaches ``blank_data`` 13
cycles later (Latencies). Rows of edge C+16 and before therefore take the old
value and rows of edge C+18 and after the new one. The row of edge C+17 takes
the new value unless the synchronizer resolved late. A cleared ENABLE lowers
``raster_ready`` from edge C+6, or C+7 when late. A set ENABLE raises it at
the same edge if the half of the corner turn that the next beat writes is
free. From that edge too, a set ENABLE starts a waiting tile's window, and a
cleared one starts none.

Ring frames
-----------

A frame is four bytes on consecutive cycles with ``ring_*_valid`` high. A
cycle with valid low ends a frame, and a frame cut short is dropped. Frames
may follow one another with no idle cycle; a run of valid bytes is taken four
bytes at a time.

====== ========================================================================
byte   content
====== ========================================================================
0      header: [7:6] kind (1 write, 2 read, 3 response, 0 reserved), [5:0] hops
1      register address
2      data: write data (ignored in a read request), or read data in a response
3      status: 0 in a request; in a response [0] done, [1] error
====== ========================================================================

In a response, byte 2 carries the read data of a read and echoes the
written value of a write, refused or not. A refused read returns 0. Byte 3 of a response is
always done, with bit 1 set on error. Its hop count is 0.

A node takes a request whose hop count is 0. It forwards every other frame,
a request with its hop count less one, after a fixed delay of 5 ring cycles.
A response, or a kind-0 frame, is forwarded unchanged. The node answers a
request it takes with a response frame of the same address, once the register
access is done. The response leaves in cycle x only if no byte arrived in
cycles x-5 to x-2, forwarded or dropped, so it never cuts into a frame. A
request that arrives while this node's previous access is still open is
dropped, with no response. The controller is expected to wait for each
response before it sends the next request to this node.

Registers
---------

Reads of write-only or unused addresses return 0 with the error flag. Writes
to read-only or unused addresses change nothing and carry the error flag.

====== ============== ==== ===========================================================
addr   name           acc  content
====== ============== ==== ===========================================================
0x00   ID             R    0xDC
0x01   CTRL           RW   [0] ENABLE, [1] REFUSE_SPILL (every pixel refuses every share)
0x02   STAGGER        RW   [2:0] S - 1; written only while idle
0x03   STATE          R    [0] IDLE, [1] WINDOW_ACTIVE
0x04   ERROR          RW1C [0] TAG, [1] REFUSED, [2] CLAMP
0x05   SNAPSHOT       W    any value: copy every counter to its shadow at once
0x08   DISCARD        R    discarded beats [7:0], [15:8] at 0x09 (shadow)
0x0C   EDGE_LOSS      R    edge loss [7:0] to [31:24] at 0x0C to 0x0F (shadow)
0x10   CLAMPS         R    clamp events [7:0], [15:8] at 0x11 (shadow)
0x20   DROPPED        R    lane L's dropped dose, bytes at 0x20 + 4L to 0x23 + 4L (shadow)
0x30   STATUS_ROW     RW   [5:0] beamlet row b of the status access
0x31   STATUS_POS     RW   [5:0] position k; lane k[5:4], local position k[3:0]
0x32   STATUS_LO      RW   entry [7:0] (w)
0x33   STATUS_HI      RW   entry [15:8] ({state, trim})
0x34   STATUS_CMD     W    1: write STATUS_HI:LO to (b, k); 2: read (b, k) into STATUS_HI:LO;
                           3: write it to every position of row b; 4: write it to every
                           position of every row; other values are refused; only while idle
====== ============== ==== ===========================================================

Every register is cleared by the core reset. A refused access changes no
register but ERROR.REFUSED, which only refused STAGGER and status commands
and bad STATUS_CMD values set. Unused register bits read 0. An access that meets the core reset gets the
error flag and sets nothing. STAGGER and the status registers can be read at
any time, and STATUS_ROW to STATUS_HI can be written at any time.
WINDOW_ACTIVE is X's ``cfg_busy``. CLAMPS counts clamped on-times, up to 64 a
row. ERROR.TAG is set by every discarded beat, and ERROR.CLAMP by every clamp
event.

Where requests meet
-------------------

A reset ends, for the logic behind the ports, when its release has passed the
synchronizer and the two registers after it. That is the 4th rising edge of
ring_clk after ``ring_rst_n`` rises for the ring node, the 4th rising edge of
core_clk after ``core_rst_n`` rises for the top's registers, and the 7th for
the partitions. The core registers take a ring access whose request reaches
their synchronizer (edge C, Register write timing) at the 7th edge or later,
or at the 6th when the synchronizer resolves late; an access with an earlier
C completes with the error flag. The ring reset reaches the ring node at the
third ring_clk edge after ``ring_rst_n`` falls, and frame bytes that arrive
from then until the node's release are ignored.

=================================================== =====================================================
case                                                outcome
=================================================== =====================================================
ring access and a window's status reads             status accesses are refused unless idle; other
                                                    registers never touch the status RAM
STAGGER or STATUS_CMD written while not idle        refused: error flag, ERROR.REFUSED, no change
ENABLE cleared mid-window                           the window finishes; no new window starts; the input
                                                    takes no beat
REFUSE_SPILL set or cleared in mid-traffic          the rows that X presents from edge C+4 take the new
                                                    value, in all four lanes alike (Register write
                                                    timing); no row is split, and the dose balance
                                                    holds. On ``blank_data`` the row of edge C+17 may
                                                    take either value. Software that needs whole tiles
                                                    refused changes the bit while IDLE is set
ENABLE set while a tile waits                       the window starts from edge C+6, or C+7 when late
                                                    (Register write timing)
read and write of one bank address in one cycle     never happens; a model that sees it stops the run
read and write of one residual address in one cycle never happens; as above
unexpected beat that is a tile start                the open tile is abandoned and the beat starts a tile
unexpected beat that is not a tile start            discarded, counted, ERROR.TAG; discard until a start
core reset at any cycle of a ring access            the access completes once, with the error flag if the
                                                    reset met it; registers are cleared
core reset during a status command                  its entry (for a fill, every entry of its row) is
                                                    either as it was or as the command writes it, and no
                                                    other entry changes. The error flag does not tell
                                                    which, as a reset late in the command can find the
                                                    entry written. Software reads the entry again
ring reset at any cycle of a ring access            the access is done at most once; its response is lost
both resets together                                in the specification's order (Resets): every
                                                    register cleared; the handshake idle once both
                                                    clocks run
first cycle after the core reset ends               the core registers take ring accesses whose C is the
                                                    7th edge after ``core_rst_n`` rises or later (above);
                                                    raster_ready rises from the following cycle if ENABLE
                                                    is set
first cycle after the ring reset ends               the ring node takes frames
SNAPSHOT in the cycle a counter increments          the shadow holds the value before the increment
ERROR bit set and cleared in one cycle              set wins
=================================================== =====================================================
