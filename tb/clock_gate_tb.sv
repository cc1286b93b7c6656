// Clock gating testbench of the Dhole-DCE top, against a copy whose gates are held open.
module clock_gate_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STAGGER = 8'h02;
  localparam logic [7:0] REG_STATE = 8'h03;
  localparam logic [7:0] REG_ERROR = 8'h04;
  localparam logic [7:0] REG_SNAPSHOT = 8'h05;
  localparam logic [7:0] REG_DISCARD = 8'h08;
  localparam logic [7:0] REG_STATUS_ROW = 8'h30;
  localparam logic [7:0] REG_STATUS_POS = 8'h31;
  localparam logic [7:0] REG_STATUS_LO = 8'h32;
  localparam logic [7:0] REG_STATUS_HI = 8'h33;
  localparam logic [7:0] REG_STATUS_CMD = 8'h34;
  localparam logic [7:0] ID_VALUE = 8'hDC;
  localparam logic [7:0] STATUS_WRITE = 8'd1;
  localparam logic [7:0] STATUS_READ = 8'd2;
  localparam logic [7:0] STATUS_FILL_ALL = 8'd4;
  localparam logic [15:0] FILL_ENTRY = 16'h0200;   // good, trim 2

  // SIZES AND TIMES
  localparam int TILE_BEATS = 256;
  localparam int WINDOW_ROWS = 256;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_RELEASE_EDGES = 4;
  localparam int CORE_RELEASE_EDGES = 7;
  localparam int RESPONSE_LIMIT = 120;       // ring cycles from a request to its response
  localparam int CLOSED_CYCLES = 20;         // cycles without an edge for a gate to count as closed
  localparam int IDLE_LIMIT = 8;             // idle count that closes a partition gate
  localparam int PARTITION_SETTLE = 8;
  localparam int DATAPATH_SETTLE = 0;
  localparam int SCAN_CYCLES = 40;
  localparam int TRACE_LINES = 12;

  // GATE NUMBERS
  // X, the lanes, the lanes' datapath gates, the corner turn banks, the
  // residual files (two a lane), the status RAMs, then the status stores'
  // request and read gates (two a lane), which predate the clock gating and
  // are left alone in the reference.
  localparam int GATES = 37;
  localparam int X_GATE = 0;
  localparam int FIRST_LANE = 1;
  localparam int FIRST_DATAPATH = 5;
  localparam int FIRST_BANK = 9;
  localparam int FIRST_RESIDUAL = 17;
  localparam int FIRST_STATUS = 25;
  localparam int FIRST_ACCESS = 29;
  localparam int MEMORIES = FIRST_ACCESS - FIRST_BANK;

  // STIMULUS
  logic         core_clk;
  logic         core_rst_n;
  logic         raster_valid;
  logic [127:0] raster_data;
  logic [7:0]   raster_tile;
  logic [5:0]   raster_row;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         scan_en;
  logic [4:0]   scan_in;

  // OUTPUTS OF THE GATED COPY
  logic         raster_ready;
  logic         blank_valid;
  logic [511:0] blank_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [4:0]   scan_out;

  // OUTPUTS OF THE OPEN COPY
  logic         ref_raster_ready;
  logic         ref_blank_valid;
  logic [511:0] ref_blank_data;
  logic         ref_ring_out_valid;
  logic [7:0]   ref_ring_out_data;
  logic [4:0]   ref_scan_out;

  dce u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .raster_valid   (raster_valid),
    .raster_ready   (raster_ready),
    .raster_data    (raster_data),
    .raster_tile    (raster_tile),
    .raster_row     (raster_row),
    .blank_valid    (blank_valid),
    .blank_data     (blank_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  dce u_ref (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .raster_valid   (raster_valid),
    .raster_ready   (ref_raster_ready),
    .raster_data    (raster_data),
    .raster_tile    (raster_tile),
    .raster_row     (raster_row),
    .blank_valid    (ref_blank_valid),
    .blank_data     (ref_blank_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ref_ring_out_valid),
    .ring_out_data  (ref_ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (ref_scan_out)
  );

  // OPEN REFERENCE
  // Each of the reference's gated clocks is forced to follow the clock in
  // front of its gate. Their enable ports are left alone, because a force
  // there also forces the net that drives the port, and with it the
  // reference's own logic; the gated clock has no other driver.
  `define HOLD_OPEN(cell) initial force u_ref.cell.gclk = u_ref.cell.clk;

  `define HOLD_LANE_OPEN(lane) \
    `HOLD_OPEN(u_lane``lane``_clock_gate) \
    `HOLD_OPEN(u_lane``lane.u_datapath_gate) \
    `HOLD_OPEN(u_lane``lane.u_residual.g_half[0].u_regfile.u_clock_gate) \
    `HOLD_OPEN(u_lane``lane.u_residual.g_half[1].u_regfile.u_clock_gate) \
    `HOLD_OPEN(u_lane``lane.u_status.u_ram.u_clock_gate)

  `HOLD_OPEN(u_x_clock_gate)
  `HOLD_LANE_OPEN(0)
  `HOLD_LANE_OPEN(1)
  `HOLD_LANE_OPEN(2)
  `HOLD_LANE_OPEN(3)

  for (genvar bank = 0; bank < 8; bank++) begin : g_open_bank
    `HOLD_OPEN(u_x.u_banks.g_bank[bank].u_bank.u_clock_gate)
  end

  // GATE TAPS
  wire [GATES-1:0] dut_gate_clk;
  wire [GATES-1:0] dut_gate_enable;
  wire [GATES-1:0] dut_gate_test;
  wire [GATES-1:0] dut_gate_out;
  wire [GATES-1:0] ref_gate_out;

  `define TAP_GATE(index, gate) \
    assign dut_gate_clk[index] = u_dut.gate.u_icg.CLK; \
    assign dut_gate_enable[index] = u_dut.gate.u_icg.ENA; \
    assign dut_gate_test[index] = u_dut.gate.u_icg.SE; \
    assign dut_gate_out[index] = u_dut.gate.u_icg.GCLK; \
    assign ref_gate_out[index] = u_ref.gate.gclk;

  `define TAP_LANE(lane) \
    `TAP_GATE(FIRST_LANE + lane, u_lane``lane``_clock_gate) \
    `TAP_GATE(FIRST_DATAPATH + lane, u_lane``lane.u_datapath_gate) \
    `TAP_GATE(FIRST_RESIDUAL + 2 * lane, u_lane``lane.u_residual.g_half[0].u_regfile.u_clock_gate) \
    `TAP_GATE(FIRST_RESIDUAL + 2 * lane + 1, u_lane``lane.u_residual.g_half[1].u_regfile.u_clock_gate) \
    `TAP_GATE(FIRST_STATUS + lane, u_lane``lane.u_status.u_ram.u_clock_gate) \
    `TAP_GATE(FIRST_ACCESS + 2 * lane, u_lane``lane.u_status.u_request_gate) \
    `TAP_GATE(FIRST_ACCESS + 2 * lane + 1, u_lane``lane.u_status.u_read_gate)

  `TAP_GATE(X_GATE, u_x_clock_gate)
  `TAP_LANE(0)
  `TAP_LANE(1)
  `TAP_LANE(2)
  `TAP_LANE(3)

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_tap
    `TAP_GATE(FIRST_BANK + bank, u_x.u_banks.g_bank[bank].u_bank.u_clock_gate)
  end

  function automatic string gate_name(input int index);
    if (index == X_GATE) return "u_x_clock_gate";
    if (index < FIRST_DATAPATH) return $sformatf("u_lane%0d_clock_gate", index - FIRST_LANE);
    if (index < FIRST_BANK) return $sformatf("u_lane%0d.u_datapath_gate", index - FIRST_DATAPATH);
    if (index < FIRST_RESIDUAL) return $sformatf("u_x.u_banks.g_bank[%0d].u_bank.u_clock_gate", index - FIRST_BANK);
    if (index < FIRST_STATUS) begin
      return $sformatf("u_lane%0d.u_residual.g_half[%0d].u_regfile.u_clock_gate", (index - FIRST_RESIDUAL) / 2,
                       (index - FIRST_RESIDUAL) % 2);
    end
    if (index < FIRST_ACCESS) return $sformatf("u_lane%0d.u_status.u_ram.u_clock_gate", index - FIRST_STATUS);
    return $sformatf("u_lane%0d.u_status.%s", (index - FIRST_ACCESS) / 2, index % 2 == 1 ? "u_request_gate" : "u_read_gate");
  endfunction

  // MEMORY PINS
  // Enables at the macros, after the wrappers' masks, and the wrappers' resets
  wire [MEMORIES-1:0] memory_access;
  wire [MEMORIES-1:0] memory_reset_n;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_pins
    assign memory_access[bank] = u_dut.u_x.u_banks.g_bank[bank].u_bank.u_regfile.ren_in
                                 | u_dut.u_x.u_banks.g_bank[bank].u_bank.u_regfile.wen_in;
    assign memory_reset_n[bank] = u_dut.u_x.u_banks.g_bank[bank].u_bank.rst_n;
  end

  `define LANE_MEMORY_PINS(lane) \
    for (genvar half = 0; half < 2; half++) begin : g_lane``lane``_residual_pins \
      assign memory_access[FIRST_RESIDUAL - FIRST_BANK + 2 * lane + half] = \
        u_dut.u_lane``lane.u_residual.g_half[half].u_regfile.u_regfile.ren_in \
        | u_dut.u_lane``lane.u_residual.g_half[half].u_regfile.u_regfile.wen_in; \
      assign memory_reset_n[FIRST_RESIDUAL - FIRST_BANK + 2 * lane + half] = \
        u_dut.u_lane``lane.u_residual.g_half[half].u_regfile.rst_n; \
    end \
    assign memory_access[FIRST_STATUS - FIRST_BANK + lane] = u_dut.u_lane``lane.u_status.u_ram.u_ram.ce_in; \
    assign memory_reset_n[FIRST_STATUS - FIRST_BANK + lane] = u_dut.u_lane``lane.u_status.u_ram.rst_n;

  `LANE_MEMORY_PINS(0)
  `LANE_MEMORY_PINS(1)
  `LANE_MEMORY_PINS(2)
  `LANE_MEMORY_PINS(3)

  // PARTITION STATE
  wire       x_reset_n = u_dut.u_x.rst_n;
  wire [3:0] lane_reset_n = {u_dut.u_lane3.rst_n, u_dut.u_lane2.rst_n, u_dut.u_lane1.rst_n, u_dut.u_lane0.rst_n};
  wire [3:0] lane_busy_out = {u_dut.lane_cfg_busy[3], u_dut.lane_cfg_busy[2], u_dut.lane_cfg_busy[1],
                              u_dut.lane_cfg_busy[0]};
  wire       status_in_flight = u_dut.u_regs.status_start_q || u_dut.u_regs.status_active_q;

  // IDLE COUNT TERMS
  // The reset is taken as the control unit receives it, since the counts live there.
  wire control_reset_n = u_dut.u_regs.rst_n;
  wire beat_offered = raster_valid && raster_ready;
  wire lane_count_clear = u_dut.u_regs.register_write || u_dut.x_busy || u_dut.x_share_valid || (|u_dut.lane_share_valid)
                          || (|u_dut.lane_busy);
  wire x_count_clear = lane_count_clear || beat_offered;

  // ROWS IN THE LANES
  // A row at the port register or in c0 to c5, or a busy on-time or dropped-dose unit
  wire [3:0] row_in_lane;

  `define ROW_IN_LANE(lane) \
    assign row_in_lane[lane] = u_dut.u_lane``lane.valid_port || u_dut.u_lane``lane.valid_c0 || u_dut.u_lane``lane.valid_c1 \
                               || u_dut.u_lane``lane.valid_c2 || u_dut.u_lane``lane.valid_c3 || u_dut.u_lane``lane.valid_c4 \
                               || u_dut.u_lane``lane.valid_c5 || u_dut.u_lane``lane.u_ontime.busy \
                               || u_dut.u_lane``lane.u_dropped.busy;

  `ROW_IN_LANE(0)
  `ROW_IN_LANE(1)
  `ROW_IN_LANE(2)
  `ROW_IN_LANE(3)

  // PARTITION PORTS
  // Every output of X and of the lanes equals the open copy's in every cycle,
  // except a lane's on-times, which count only under ontime_valid.
  `define SAME_PORT(signal) \
    if (u_dut.signal !== u_ref.signal) fail($sformatf("%s is %h, open copy %h", `"signal`", u_dut.signal, u_ref.signal));

  `define SAME_LANE_PORT(signal) \
    if (u_dut.signal[lane] !== u_ref.signal[lane]) begin \
      fail($sformatf("lane %0d's %s is %h, open copy %h", lane, `"signal`", u_dut.signal[lane], u_ref.signal[lane])); \
    end

  task automatic compare_ports();
    `SAME_PORT(x_share_valid)
    `SAME_PORT(x_share_first)
    `SAME_PORT(x_share_last)
    `SAME_PORT(x_share_row)
    `SAME_PORT(x_share_parity)
    `SAME_PORT(x_share_beam_row)
    `SAME_PORT(x_share_dose)
    `SAME_PORT(x_busy)
    `SAME_PORT(x_discard)
    `SAME_PORT(x_discard_count)
    for (int lane = 0; lane < 4; lane++) begin
      `SAME_LANE_PORT(ontime_valid)
      `SAME_LANE_PORT(spill_west)
      `SAME_LANE_PORT(spill_east)
      `SAME_LANE_PORT(lane_cfg_busy)
      `SAME_LANE_PORT(lane_cfg_dropped)
      `SAME_LANE_PORT(lane_cfg_status_rdata)
      if (u_dut.ontime_valid[lane] === 1'b1 && u_dut.ontime_data[144*lane +: 144] !== u_ref.ontime_data[144*lane +: 144]) begin
        fail($sformatf("lane %0d's on-times differ from the open copy's", lane));
      end
    end
  endtask

  // FAILURE
  longint core_cycle;                        // number of the last core_clk edge
  string test_name;
  bit failed;
  string trace [$];

  task automatic fail(input string message);
    if (failed) return;
    failed = 1'b1;
    $display("GATE FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, message, core_cycle, $realtime);
    foreach (trace[line]) $display("  %s", trace[line]);
    $fatal(1, "clock gate testbench failed");
  endtask

  // CLOCKS
  real    func_period_ns;
  real    core_period_ns;

  initial begin
    int high_ps;
    core_clk = 1'b0;
    core_cycle = 0;
    wait (core_period_ns > 0.0);
    forever begin
      high_ps = int'(core_period_ns * 500.0);
      #((int'(core_period_ns * 1000.0) - high_ps) / 1000.0);
      core_cycle++;
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  // The ring clock starts off the core grid, so that its edges drift across the core cycle.
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #5.0;
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
    end
  end

  // GATE EDGES
  int dut_edges [GATES];
  int dut_clk_edges [GATES];
  int ref_edges [GATES];

  for (genvar index = 0; index < GATES; index++) begin : g_count
    always @(posedge dut_gate_out[index]) dut_edges[index]++;
    always @(posedge dut_gate_clk[index]) dut_clk_edges[index]++;
    always @(posedge ref_gate_out[index]) ref_edges[index]++;
  end

  // CYCLE MONITOR
  // Samples the cycle's values at each core_clk edge, then, once the edge has
  // passed the gates, which gates pulsed at it. Everything a case waits on is
  // updated before cycle_checked.
  event   cycle_checked;
  bit     monitor_on;
  bit     rules_on;                          // off with +compare_only, to try the comparison alone
  bit     settle_on;
  bit     scan_window;
  int     seen_edges [GATES];
  bit     pulsed [GATES];
  int     quiet [GATES];                     // edges in a row without a pulse
  int     x_idle_count;                      // the control unit's counts, rebuilt here
  int     lane_idle_count;
  int     settle [GATES];                    // pulses since the gate's last active cycle
  int     settle_worst [GATES];
  int     scan_core_edges;
  int     scan_access_edges;
  int     rows_seen;
  int     rows_nonzero;
  int     windows_seen;
  int     window_rows;                       // rows of the window in progress
  bit     previous_blank;

  always @(posedge core_clk) begin
    logic              ready_before;
    logic              valid_before;
    logic [MEMORIES-1:0] access_before;
    logic [MEMORIES-1:0] memory_reset_before;
    logic              x_reset_before;
    logic [3:0]        lane_reset_before;
    logic [3:0]        row_before;
    logic [3:0]        lane_busy_before;
    logic              x_busy_before;
    logic              x_share_before;
    logic              beat_before;
    logic              x_clear_before;
    logic              lane_clear_before;
    logic              control_reset_before;
    logic              status_before;
    logic              scan_before;
    bit                active [GATES];
    int                bound [GATES];

    ready_before = raster_ready;
    valid_before = raster_valid;
    access_before = memory_access;
    memory_reset_before = memory_reset_n;
    x_reset_before = x_reset_n;
    lane_reset_before = lane_reset_n;
    row_before = row_in_lane;
    lane_busy_before = lane_busy_out;
    x_busy_before = u_dut.x_busy;
    x_share_before = u_dut.x_share_valid;
    beat_before = beat_offered;
    x_clear_before = x_count_clear;
    lane_clear_before = lane_count_clear;
    control_reset_before = control_reset_n;
    status_before = status_in_flight;
    scan_before = scan_en;

    // OUTPUTS OF BOTH COPIES
    if (monitor_on) begin
      if (raster_ready !== ref_raster_ready) fail($sformatf("raster_ready %b, open copy %b", raster_ready, ref_raster_ready));
      if (blank_valid !== ref_blank_valid) fail($sformatf("blank_valid %b, open copy %b", blank_valid, ref_blank_valid));
      if (blank_data !== ref_blank_data) begin
        for (int k = 0; k < 64; k++) begin
          if (blank_data[8*k +: 8] !== ref_blank_data[8*k +: 8]) begin
            fail($sformatf("blank_data position %0d is %0d, open copy %0d (blank row %0d)", k, blank_data[8*k +: 8],
                           ref_blank_data[8*k +: 8], rows_seen));
          end
        end
      end
      compare_ports();
    end
    if (blank_valid === 1'b1) begin
      if (!previous_blank || window_rows == WINDOW_ROWS) begin
        windows_seen++;
        window_rows = 0;
      end
      window_rows++;
      rows_seen++;
      if (blank_data != '0) rows_nonzero++;
    end
    previous_blank = blank_valid === 1'b1;

    #0.1;
    for (int index = 0; index < GATES; index++) begin
      pulsed[index] = dut_edges[index] != seen_edges[index];
      seen_edges[index] = dut_edges[index];
      quiet[index] = pulsed[index] ? 0 : quiet[index] + 1;
    end

    // TRACE
    trace.push_back($sformatf({"edge %0d: raster_valid %b ready %b, X busy %b, share %b, lane busy %b, blank %b, ",
                               "idle counts %0d %0d, pulsed %s"}, core_cycle, valid_before, ready_before, x_busy_before,
                              x_share_before, lane_busy_before, blank_valid, x_idle_count, lane_idle_count, pulse_string()));
    if (trace.size() > TRACE_LINES) void'(trace.pop_front());

    if (monitor_on) begin
      // An unknown enable gives an unknown clock.
      for (int index = 0; index < GATES; index++) begin
        if ($isunknown(dut_gate_enable[index])) fail($sformatf("the enable of %s is unknown", gate_name(index)));
      end

      // RASTER READY
      // It is a register of X, so it cannot change at an edge that X's gate held back.
      if (!pulsed[X_GATE] && raster_ready !== ready_before) begin
        fail($sformatf("raster_ready changed from %b to %b at an edge that X's gate held back", ready_before, raster_ready));
      end
    end

    if (monitor_on && rules_on) begin
      // GATE RULES
      // Each gate must pass the edge after every cycle in which it is held
      // open. Both partitions and every memory are also held open through
      // their own reset.
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (access_before[memory] === 1'b1 && !pulsed[FIRST_BANK + memory]) begin
          fail($sformatf("%s held back an edge with its macro enabled", gate_name(FIRST_BANK + memory)));
        end
        if (memory_reset_before[memory] === 1'b0 && !pulsed[FIRST_BANK + memory]) begin
          fail($sformatf("%s held back an edge in its partition's reset", gate_name(FIRST_BANK + memory)));
        end
      end

      if (x_reset_before === 1'b0 && !pulsed[X_GATE]) fail("X's gate held back an edge in X's reset");
      if ((beat_before !== 1'b0 || x_idle_count < IDLE_LIMIT) && !pulsed[X_GATE]) begin
        fail($sformatf("X's gate held back an edge with a beat offered and ready %b, X's idle count %0d", beat_before,
                       x_idle_count));
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (lane_reset_before[lane] === 1'b0 && !pulsed[FIRST_LANE + lane]) begin
          fail($sformatf("lane %0d's gate held back an edge in the lane's reset", lane));
        end
        if ((lane_idle_count < IDLE_LIMIT || status_before !== 1'b0) && !pulsed[FIRST_LANE + lane]) begin
          fail($sformatf("lane %0d's gate held back an edge with the lanes' idle count %0d, a status access %b", lane,
                         lane_idle_count, status_before));
        end
        if ((row_before[lane] !== 1'b0 || lane_reset_before[lane] === 1'b0) && !pulsed[FIRST_DATAPATH + lane]) begin
          fail($sformatf("lane %0d's datapath gate held back an edge with a row in the lane %b, the lane's reset %b", lane,
                         row_before[lane], !lane_reset_before[lane]));
        end
      end
    end

    // IDLE COUNTS
    x_idle_count = x_clear_before !== 1'b0 || control_reset_before !== 1'b1 ? 0
                   : x_idle_count < IDLE_LIMIT ? x_idle_count + 1 : IDLE_LIMIT;
    lane_idle_count = lane_clear_before !== 1'b0 || control_reset_before !== 1'b1 ? 0
                      : lane_idle_count < IDLE_LIMIT ? lane_idle_count + 1 : IDLE_LIMIT;

    // SETTLE TIME
    // Edges that each gate passes after its last active cycle
    for (int index = 0; index < FIRST_ACCESS; index++) begin
      if (index == X_GATE) begin
        active[index] = x_clear_before || !control_reset_before;
        bound[index] = PARTITION_SETTLE;
      end else if (index < FIRST_DATAPATH) begin
        active[index] = lane_clear_before || status_before || !control_reset_before;
        bound[index] = PARTITION_SETTLE;
      end else if (index < FIRST_BANK) begin
        active[index] = row_before[index - FIRST_DATAPATH] || !lane_reset_before[index - FIRST_DATAPATH];
        bound[index] = DATAPATH_SETTLE;
      end else begin
        active[index] = access_before[index - FIRST_BANK] || !memory_reset_before[index - FIRST_BANK];
        bound[index] = 0;
      end
      if (active[index] !== 1'b0 || scan_before !== 1'b0) begin
        settle[index] = 0;
      end else if (pulsed[index]) begin
        settle[index]++;
        if (settle_on && settle[index] > settle_worst[index]) settle_worst[index] = settle[index];
        if (settle_on && settle[index] > bound[index]) begin
          fail($sformatf("%s passed %0d edges after its last active cycle, at most %0d allowed", gate_name(index),
                         settle[index], bound[index]));
        end
      end
    end

    // SCAN
    if (scan_window) begin
      if (scan_before === 1'b1) scan_core_edges++;
      if (|access_before !== 1'b0) scan_access_edges++;
    end

    -> cycle_checked;
  end

  // Gate pulses at the last edge, in gate order, grouped as the gate numbers are
  function automatic string pulse_string();
    string text;
    text = "";
    for (int index = 0; index < GATES; index++) begin
      if (index == FIRST_LANE || index == FIRST_DATAPATH || index == FIRST_BANK || index == FIRST_RESIDUAL
          || index == FIRST_STATUS || index == FIRST_ACCESS) begin
        text = {text, " "};
      end
      text = {text, pulsed[index] ? "1" : "0"};
    end
    return text;
  endfunction

  // RING OUTPUTS OF BOTH COPIES
  logic [31:0] responses [$];
  int          response_bytes;
  logic [31:0] response_frame;

  always @(posedge ring_clk) begin
    if (monitor_on && (ring_out_valid !== ref_ring_out_valid || (ring_out_valid === 1'b1 && ring_out_data !== ref_ring_out_data))) begin
      fail($sformatf("ring output %b %02h, open copy %b %02h", ring_out_valid, ring_out_data, ref_ring_out_valid,
                     ref_ring_out_data));
    end
    if (ring_rst_n !== 1'b1) begin
      response_bytes = 0;
    end else if (ring_out_valid === 1'b1) begin
      response_frame = {response_frame[23:0], ring_out_data};
      response_bytes++;
      if (response_bytes == 4) begin
        responses.push_back(response_frame);
        response_bytes = 0;
      end
    end else begin
      response_bytes = 0;
    end
  end

  // RING CONTROLLER
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] read_data, output bit error);
    logic [7:0]  frame [4];
    logic [31:0] response;
    frame = '{{write ? 2'd1 : 2'd2, 6'd0}, address, data, 8'h00};
    responses.delete();
    for (int index = 0; index < 4; index++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= frame[index];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'h00;
    for (int count = 0; count < RESPONSE_LIMIT && responses.size() == 0; count++) @(posedge ring_clk);
    if (responses.size() == 0) fail($sformatf("no response to the access of register %02h", address));
    response = responses.pop_front();
    if (response[31:24] !== 8'hC0 || response[23:16] !== address || response[0] !== 1'b1) begin
      fail($sformatf("response %08h to the access of register %02h", response, address));
    end
    read_data = response[15:8];
    error = response[1];
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] unused;
    bit error;
    ring_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write of %02h to register %02h carried the error flag", data, address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [7:0] data);
    bit error;
    ring_access(1'b0, address, 8'h00, data, error);
    if (error) fail($sformatf("read of register %02h carried the error flag", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [7:0] expected, input string what);
    logic [7:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("register %02h reads %02h %s, expected %02h", address, data, what, expected));
  endtask

  // STATUS MAP
  // Every entry is FILL_ENTRY but a few defects, which give the tiles spill
  // and residuals to carry. Every row is loaded before ENABLE is first set.
  localparam int DEFECTS = 3;
  int          defect_row [DEFECTS] = '{37, 5, 44};
  int          defect_position [DEFECTS] = '{40, 3, 22};
  logic [15:0] defect_entry [DEFECTS] = '{16'hC060, 16'h4000, 16'h2C00};   // weak w 96, dead, trim -20

  task automatic status_command(input logic [7:0] command);
    reg_write(REG_STATUS_CMD, command);
  endtask

  task automatic load_status();
    reg_write(REG_STATUS_LO, FILL_ENTRY[7:0]);
    reg_write(REG_STATUS_HI, FILL_ENTRY[15:8]);
    status_command(STATUS_FILL_ALL);
    for (int defect = 0; defect < DEFECTS; defect++) begin
      reg_write(REG_STATUS_ROW, 8'(defect_row[defect]));
      reg_write(REG_STATUS_POS, 8'(defect_position[defect]));
      reg_write(REG_STATUS_LO, defect_entry[defect][7:0]);
      reg_write(REG_STATUS_HI, defect_entry[defect][15:8]);
      status_command(STATUS_WRITE);
    end
  endtask

  // RASTER SOURCE
  // Offers source_tiles tiles back to back, one beat a cycle while raster_ready
  // allows. Between tiles and while paused it drives noise with raster_valid low.
  int     source_tiles;
  bit     source_pause;
  int     hold_beat;                         // beat not offered until this is -1
  int     junk_beats;                        // beats to offer that start no tile
  bit     junk_offered;
  int     source_tag;
  int     source_beat;
  int     tiles_taken;
  longint offer_edge;                        // edge that raised raster_valid for beat 0
  longint first_take_edge;
  longint last_take_edge;
  int     tile_bubbles;                      // edges of the tile with a beat offered and not taken
  bit     first_beat_held;                   // X's beat register held beat 0 after its edge
  int     noise_state;

  function automatic logic [31:0] noise();
    noise_state = noise_state * 1103515245 + 12345;
    return 32'(noise_state);
  endfunction

  function automatic logic [7:0] dose(input int tag, input int row, input int column);
    int mix;
    mix = (tag * 7919 + row * 613 + column * 97 + row * column * 5) % 1021;
    return 8'(mix * 256 / 1021);
  endfunction

  function automatic logic [127:0] beat_data(input int tag, input int beat);
    logic [127:0] data;
    for (int q = 0; q < 16; q++) data[8*q +: 8] = dose(tag, beat / 4, 16 * (beat % 4) + q);
    return data;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      source_beat = 0;
    end else if (raster_valid === 1'b1 && raster_ready === 1'b1 && junk_offered) begin
      junk_beats--;
    end else if (raster_valid === 1'b1 && raster_ready === 1'b1) begin
      if (source_beat == 0) first_take_edge = core_cycle;
      last_take_edge = core_cycle;
      source_beat++;
      if (source_beat == TILE_BEATS) begin
        source_beat = 0;
        source_tiles--;
        tiles_taken++;
        source_tag = (source_tag + 1) % 256;
      end
    end else if (raster_valid === 1'b1) begin
      tile_bubbles++;
    end
    if (core_cycle == first_take_edge + 1) first_beat_held = u_dut.u_x.u_input.beat_valid === 1'b1;

    junk_offered = 1'b0;
    if (source_tiles > 0 && !source_pause && source_beat != hold_beat && core_rst_n === 1'b1) begin
      if (raster_valid !== 1'b1 && source_beat == 0) begin
        offer_edge = core_cycle;
        tile_bubbles = 0;
      end
      raster_valid <= 1'b1;
      raster_data <= beat_data(source_tag, source_beat);
      raster_tile <= 8'(source_tag);
      raster_row <= 6'(source_beat / 4);
    end else if (junk_beats > 0 && source_tiles == 0 && core_rst_n === 1'b1) begin
      junk_offered = 1'b1;
      raster_valid <= 1'b1;
      raster_data <= {noise(), noise(), noise(), noise()};
      raster_tile <= 8'h55;
      raster_row <= 6'd7;
    end else begin
      raster_valid <= 1'b0;
      raster_data <= {noise(), noise(), noise(), noise()};
      raster_tile <= 8'(noise());
      raster_row <= 6'(noise());
    end
  end

  // WAITS
  task automatic cycles(input int count);
    repeat (count) @(cycle_checked);
  endtask

  function automatic bit all_closed();
    for (int index = 0; index < GATES; index++) if (quiet[index] < CLOSED_CYCLES) return 1'b0;
    return 1'b1;
  endfunction

  // Waits until every gate of the gated copy has held GCLK low for CLOSED_CYCLES
  // edges, and checks that the open copy's gates pulsed at each of them.
  task automatic wait_closed(input int limit, input string what);
    int reference_before [GATES];
    int waited;
    string open_list;
    @(cycle_checked);
    for (waited = 0; waited < limit && !all_closed(); waited++) @(cycle_checked);
    if (!all_closed()) begin
      open_list = "";
      for (int index = 0; index < GATES; index++) begin
        if (quiet[index] < CLOSED_CYCLES) open_list = {open_list, " ", gate_name(index)};
      end
      fail($sformatf("gates still clocking %0d cycles %s:%s", limit, what, open_list));
    end
    reference_before = ref_edges;
    cycles(1);
    for (int index = 0; index < FIRST_ACCESS; index++) begin
      if (ref_edges[index] - reference_before[index] != 1) fail($sformatf("%s of the open copy is not open", gate_name(index)));
    end
    $display("closed: every gate held GCLK low for %0d edges %s (core cycle %0d)", CLOSED_CYCLES, what, core_cycle);
  endtask

  task automatic wait_rows(input int target, input int limit);
    int waited;
    for (waited = 0; waited < limit && rows_seen < target; waited++) @(cycle_checked);
    if (rows_seen < target) fail($sformatf("%0d blank rows after %0d cycles, expected %0d", rows_seen, limit, target));
  endtask

  task automatic wait_idle_state();
    logic [7:0] state;
    for (int count = 0; count < 20; count++) begin
      reg_read(REG_STATE, state);
      if (state[0]) return;
    end
    fail("STATE never read IDLE");
  endtask

  // One tile at full rate, through to its last blank row.
  task automatic tile_through(input string what);
    int target;
    target = rows_seen + WINDOW_ROWS;
    source_tiles = 1;
    wait_rows(target, 2000);
    cycles(10);
    if (rows_seen != target) fail($sformatf("%0d blank rows for one tile %s", rows_seen - target + WINDOW_ROWS, what));
    $display("tile %s: %0d blank rows, equal to the open copy", what, WINDOW_ROWS);
  endtask

  // RESETS
  task automatic core_reset_pulse(input int length);
    @(cycle_checked);
    source_tiles = 0;
    source_beat = 0;
    source_tag = (source_tag + 17) % 256;
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    cycles(CORE_RELEASE_EDGES + 4);
  endtask

  task automatic ring_reset_pulse(input int length);
    @(posedge ring_clk);
    #0.3;
    ring_rst_n = 1'b0;
    repeat (length) @(posedge ring_clk);
    #0.3;
    ring_rst_n = 1'b1;
    repeat (RING_RELEASE_EDGES + 1) @(posedge ring_clk);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
      repeat (RING_RESET_CYCLES + 2) @(posedge ring_clk);
    join
    #0.2;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RING_RELEASE_EDGES + 1) @(posedge ring_clk);
    reg_expect(REG_ID, ID_VALUE, "after power-up");
  endtask

  // The monitor starts once every partition is in reset, so that the rules see
  // the reset's edges too.
  initial begin
    monitor_on = 1'b0;
    wait (x_reset_n === 1'b0 && lane_reset_n === 4'b0000);
    @(cycle_checked);
    monitor_on = 1'b1;
  end

  // CASE: IDLE WAKE
  task automatic run_idle_wake();
    power_up();
    load_status();
    reg_write(REG_CTRL, 8'h01);
    wait_closed(400, "with ENABLE set and no beat offered");

    // WAKE
    source_tiles = 1;
    wait (tiles_taken == 1);
    cycles(2);
    if (first_take_edge != offer_edge + 1) begin
      fail($sformatf("beat 0 offered from edge %0d was taken at edge %0d", offer_edge, first_take_edge));
    end
    if (!first_beat_held) fail("X's beat register did not take beat 0 at its edge");
    if (tile_bubbles != 0 || last_take_edge - first_take_edge != TILE_BEATS - 1) begin
      fail($sformatf("the tile took %0d edges with %0d bubbles", last_take_edge - first_take_edge + 1, tile_bubbles));
    end
    $display("wake: beat 0 offered in the cycle after edge %0d and taken at edge %0d, 256 beats in 256 edges",
             offer_edge, first_take_edge);
    wait_rows(WINDOW_ROWS, 1000);
    wait_closed(400, "after the tile");
    if (rows_seen != WINDOW_ROWS) fail($sformatf("%0d blank rows for one tile", rows_seen));

    // BEATS DISCARDED WHILE GATED
    // Single beats that start no tile, each offered after every gate closed
    for (int beat = 0; beat < 3; beat++) begin
      junk_beats = 1;
      while (junk_beats != 0) @(cycle_checked);
      wait_closed(400, "after a discarded beat");
    end
    reg_expect(REG_ERROR, 8'h01, "after discarded beats");
    reg_write(REG_SNAPSHOT, 8'h00);
    reg_expect(REG_DISCARD, 8'd3, "after three discarded beats");
  endtask

  // CASE: ENABLE IN MID-TRAFFIC
  task automatic run_enable_mid();
    bit ready_fell;
    power_up();
    load_status();
    reg_write(REG_CTRL, 8'h01);
    source_tiles = 4;
    wait_rows(WINDOW_ROWS + 40, 2000);
    reg_write(REG_CTRL, 8'h00);

    // The beat stays offered while raster_ready is low, so X stays clocked.
    ready_fell = 1'b0;
    for (int count = 0; count < 400; count++) begin
      @(cycle_checked);
      if (raster_ready === 1'b0) ready_fell = 1'b1;
    end
    if (!ready_fell) fail("raster_ready stayed high with ENABLE cleared");
    if (tiles_taken != 2 || source_beat == 0) fail($sformatf("%0d tiles and %0d beats taken when ENABLE fell", tiles_taken, source_beat));
    source_pause = 1'b1;
    wait_closed(400, "with ENABLE cleared and a tile half written");
    if (rows_seen != 2 * WINDOW_ROWS) fail($sformatf("%0d blank rows with ENABLE cleared, expected %0d", rows_seen, 2 * WINDOW_ROWS));
    wait_idle_state();

    reg_write(REG_CTRL, 8'h01);
    cycles(30);
    source_pause = 1'b0;
    wait_rows(4 * WINDOW_ROWS, 2000);
    wait_closed(400, "after four tiles");
    if (rows_seen != 4 * WINDOW_ROWS) fail($sformatf("%0d blank rows for four tiles", rows_seen));

    // A COMPLETE TILE WAITING FOR ENABLE
    // The tile's last beat is held until ENABLE falls at the register and then
    // offered at once. X still takes it, since its copy of ENABLE is a cycle
    // behind, so the tile is complete with ENABLE clear and waits while every
    // gate closes. Setting ENABLE starts its window through the closed gates,
    // with REFUSE_SPILL set in the same write.
    hold_beat = TILE_BEATS - 1;
    source_tiles = 1;
    while (source_beat != TILE_BEATS - 1) @(cycle_checked);
    fork
      reg_write(REG_CTRL, 8'h00);
      begin
        wait (u_dut.cfg_enable === 1'b0);
        @(cycle_checked);
        hold_beat = -1;
      end
    join
    cycles(10);
    if (tiles_taken != 5) fail("the held last beat was not taken after ENABLE fell, so no tile waits");
    wait_closed(400, "with a complete tile waiting for ENABLE");
    if (rows_seen != 4 * WINDOW_ROWS) fail("a window started with ENABLE clear");
    wait_idle_state();
    reg_write(REG_CTRL, 8'h03);
    wait_rows(5 * WINDOW_ROWS, 2000);
    wait_closed(400, "after the waiting tile");
    if (rows_seen != 5 * WINDOW_ROWS) fail($sformatf("%0d blank rows for five tiles", rows_seen));
  endtask

  // CASE: RESETS
  task automatic run_resets_gated();
    int rows_before;
    power_up();
    load_status();
    reg_write(REG_CTRL, 8'h01);
    wait_closed(400, "before the core reset");

    // CORE RESET WHILE GATED
    core_reset_pulse(CORE_RESET_CYCLES);
    reg_expect(REG_CTRL, 8'h00, "after a core reset");
    reg_expect(REG_STAGGER, 8'h00, "after a core reset");
    wait_closed(400, "after the core reset");
    reg_write(REG_STAGGER, 8'h03);
    reg_write(REG_CTRL, 8'h01);
    wait_closed(400, "with S = 4");
    tile_through("after a core reset while gated, S = 4");

    // RING RESET WHILE GATED
    wait_closed(400, "before the ring reset");
    ring_reset_pulse(RING_RESET_CYCLES);
    reg_expect(REG_CTRL, 8'h01, "after a ring reset");
    tile_through("after a ring reset while gated");

    // CORE RESET IN TRAFFIC
    rows_before = rows_seen;
    source_tiles = 2;
    wait_rows(rows_before + 100, 2000);
    core_reset_pulse(CORE_RESET_CYCLES);
    reg_expect(REG_CTRL, 8'h00, "after a core reset in traffic");
    reg_write(REG_CTRL, 8'h01);
    tile_through("after a core reset in traffic");

    // RING RESET IN TRAFFIC
    rows_before = rows_seen;
    source_tiles = 2;
    wait_rows(rows_before + 60, 2000);
    ring_reset_pulse(RING_RESET_CYCLES);
    reg_expect(REG_ID, ID_VALUE, "after a ring reset in traffic");
    wait_rows(rows_before + 2 * WINDOW_ROWS, 2000);
    wait_closed(400, "after the last tile");
    if (rows_seen != rows_before + 2 * WINDOW_ROWS) fail("tiles lost across a ring reset in traffic");
  endtask

  // CASE: STATUS ACCESS WHILE GATED
  // Each command's edges, per gate, from its request to its response
  int command_edges [GATES];

  task automatic gated_command(input logic [7:0] command, input int lane, input int status_edges);
    int edges_before [GATES];
    edges_before = dut_edges;
    status_command(command);
    for (int index = 0; index < GATES; index++) command_edges[index] = dut_edges[index] - edges_before[index];
    for (int other = 0; other < 4; other++) begin
      if (command_edges[FIRST_STATUS + other] != (other == lane ? status_edges : 0)) begin
        fail($sformatf("status command %0d for lane %0d: %s passed %0d edges, expected %0d", command, lane,
                       gate_name(FIRST_STATUS + other), command_edges[FIRST_STATUS + other], other == lane ? status_edges : 0));
      end
    end
    if (command_edges[FIRST_LANE + lane] == 0) fail($sformatf("status command %0d: lane %0d's gate never opened", command, lane));
    $display("status command %0d for lane %0d: status RAM %0d edges, lane gate %0d edges, datapath gate %0d edges", command,
             lane, command_edges[FIRST_STATUS + lane], command_edges[FIRST_LANE + lane], command_edges[FIRST_DATAPATH + lane]);
  endtask

  task automatic run_status_gated();
    int          start_edges [GATES];
    logic [15:0] entry;
    int          row;
    int          position;
    power_up();
    load_status();
    reg_write(REG_CTRL, 8'h01);
    tile_through("before the status access");
    reg_write(REG_CTRL, 8'h00);
    wait_idle_state();
    wait_closed(400, "with the engine idle");
    start_edges = dut_edges;

    // WRITE, THEN READ BACK
    row = 50;
    position = 20;
    entry = 16'hFB30;                        // weak w 48, trim -5
    reg_write(REG_STATUS_ROW, 8'(row));
    reg_write(REG_STATUS_POS, 8'(position));
    reg_write(REG_STATUS_LO, entry[7:0]);
    reg_write(REG_STATUS_HI, entry[15:8]);
    gated_command(STATUS_WRITE, position / 16, 2);
    reg_write(REG_STATUS_LO, 8'h5A);
    reg_write(REG_STATUS_HI, 8'h3C);
    gated_command(STATUS_READ, position / 16, 1);
    reg_expect(REG_STATUS_LO, entry[7:0], "after reading back a written entry");
    reg_expect(REG_STATUS_HI, entry[15:8], "after reading back a written entry");

    // AN ENTRY OF THE LOAD
    reg_write(REG_STATUS_ROW, 8'(defect_row[0]));
    reg_write(REG_STATUS_POS, 8'(defect_position[0]));
    gated_command(STATUS_READ, defect_position[0] / 16, 1);
    reg_expect(REG_STATUS_LO, defect_entry[0][7:0], "after reading an entry of the load");
    reg_expect(REG_STATUS_HI, defect_entry[0][15:8], "after reading an entry of the load");

    // NO DATAPATH CLOCK THROUGHOUT
    for (int index = FIRST_DATAPATH; index < FIRST_STATUS; index++) begin
      if (dut_edges[index] != start_edges[index]) begin
        fail($sformatf("%s passed %0d edges during the status accesses", gate_name(index), dut_edges[index] - start_edges[index]));
      end
    end
    $display("status accesses: no edge at any datapath gate, residual file or corner turn bank");

    // THE NEW ENTRY IN USE
    reg_write(REG_CTRL, 8'h01);
    tile_through("after the status access");
    wait_closed(400, "after the last tile");
  endtask

  // CASE: SCAN ENABLE
  task automatic run_scan_gated();
    int clk_before [GATES];
    int gate_before [GATES];
    power_up();
    load_status();
    reg_write(REG_CTRL, 8'h01);
    tile_through("before scan");
    wait_closed(400, "before scan_en rises");

    // SHIFT
    // Both clocks run at 100 MHz in shift (the specification, Clocks).
    core_period_ns = 10.0;
    cycles(3);
    clk_before = dut_clk_edges;
    gate_before = dut_edges;
    scan_core_edges = 0;
    scan_access_edges = 0;
    scan_window = 1'b1;
    scan_en = 1'b1;
    cycles(SCAN_CYCLES);
    scan_en = 1'b0;
    scan_window = 1'b0;
    if (scan_core_edges != SCAN_CYCLES) fail($sformatf("%0d core edges with scan_en high, expected %0d", scan_core_edges, SCAN_CYCLES));
    for (int index = 0; index < GATES; index++) begin
      if (dut_edges[index] - gate_before[index] != SCAN_CYCLES || dut_clk_edges[index] - clk_before[index] != SCAN_CYCLES) begin
        fail($sformatf("%s: GCLK %0d edges and CLK %0d edges in %0d cycles of shift", gate_name(index),
                       dut_edges[index] - gate_before[index], dut_clk_edges[index] - clk_before[index], SCAN_CYCLES));
      end
    end
    if (scan_access_edges != 0) fail($sformatf("a macro was enabled at %0d edges of shift", scan_access_edges));
    $display("shift: every one of %0d gates passed %0d of %0d edges, no macro enabled", GATES, SCAN_CYCLES, SCAN_CYCLES);

    // BACK TO FUNCTION
    core_period_ns = func_period_ns;
    wait_closed(100, "after scan_en fell");
    tile_through("after shift");
  endtask

  // SCAN_EN AT EVERY GATE
  always @(posedge core_clk) begin
    if (monitor_on && dut_gate_test !== {GATES{scan_en}}) fail($sformatf("an SE pin differs from scan_en %b", scan_en));
  end

  // CASE: GATES CLOSE
  task automatic report_settle(input string what);
    int worst [3];
    worst = '{0, 0, 0};
    for (int index = 0; index < FIRST_ACCESS; index++) begin
      int group;
      group = index < FIRST_DATAPATH ? 0 : index < FIRST_BANK ? 1 : 2;
      if (settle_worst[index] > worst[group]) worst[group] = settle_worst[index];
      settle_worst[index] = 0;
    end
    $display("settle %s: partitions %0d edges (limit %0d), datapath %0d (limit %0d), memories %0d (limit 0)", what,
             worst[0], PARTITION_SETTLE, worst[1], DATAPATH_SETTLE, worst[2]);
  endtask

  task automatic run_gates_close();
    power_up();
    load_status();
    reg_write(REG_CTRL, 8'h01);
    wait_closed(400, "after loading");
    settle_on = 1'b1;

    // AFTER TRAFFIC
    source_tiles = 2;
    wait_rows(2 * WINDOW_ROWS, 2000);
    wait_closed(400, "after two tiles");
    cycles(200);
    report_settle("after two tiles");

    // AFTER A REGISTER WRITE
    reg_write(REG_CTRL, 8'h00);
    wait_closed(400, "after ENABLE was cleared");
    wait_idle_state();
    report_settle("after register accesses");

    // AFTER A STATUS ACCESS
    reg_write(REG_STATUS_ROW, 8'd10);
    reg_write(REG_STATUS_POS, 8'd63);
    status_command(STATUS_READ);
    wait_closed(400, "after a status read");
    cycles(200);
    reg_expect(REG_STATUS_HI, FILL_ENTRY[15:8], "after a status read");
    report_settle("after a status read");
  endtask

  // WATCHDOG
  initial begin
    #400_000;
    fail("watchdog expired");
  end

  // MAIN
  string case_names [6] = '{"idle_wake", "enable_mid", "resets_gated", "status_gated", "scan_gated", "gates_close"};

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    raster_valid = 1'b0;
    raster_data = '0;
    raster_tile = '0;
    raster_row = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    failed = 1'b0;
    settle_on = 1'b0;
    scan_window = 1'b0;
    source_tiles = 0;
    source_pause = 1'b0;
    hold_beat = -1;
    junk_beats = 0;
    junk_offered = 1'b0;
    source_tag = 1;
    source_beat = 0;
    tiles_taken = 0;
    offer_edge = -10;
    first_take_edge = -10;
    last_take_edge = -10;
    tile_bubbles = 0;
    first_beat_held = 1'b0;
    noise_state = 7;
    x_idle_count = 0;
    lane_idle_count = 0;
    rows_seen = 0;
    rows_nonzero = 0;
    windows_seen = 0;
    previous_blank = 1'b0;
    window_rows = 0;
    response_bytes = 0;
    for (int index = 0; index < GATES; index++) begin
      dut_edges[index] = 0;
      dut_clk_edges[index] = 0;
      ref_edges[index] = 0;
      seen_edges[index] = 0;
      quiet[index] = 0;
      settle[index] = 0;
      settle_worst[index] = 0;
    end
    rules_on = !$test$plusargs("compare_only");
    func_period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", func_period_ns));
    core_period_ns = func_period_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "idle_wake";

    // The make target runs every case that this list names.
    if (test_name == "list") begin
      $write("gate cases:");
      foreach (case_names[index]) $write(" %s", case_names[index]);
      $display("");
      $finish;
    end

    case (test_name)
      "idle_wake": run_idle_wake();
      "enable_mid": run_enable_mid();
      "resets_gated": run_resets_gated();
      "status_gated": run_status_gated();
      "scan_gated": run_scan_gated();
      "gates_close": run_gates_close();
      default: fail("unknown case");
    endcase

    if (rows_nonzero == 0) fail("no blank row carried an on-time");
    $display("gate case %s: %0d core cycles, %0d blank rows, %0d windows, %0d tiles", test_name, core_cycle,
             rows_seen, windows_seen, tiles_taken);
    $display("GATE PASS %s", test_name);
    $finish;
  end

endmodule
