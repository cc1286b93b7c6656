// Idle periods, core resets and status commands of the Dhole-DCE top, checked at its ports.
module idle_reset_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STAGGER = 8'h02;
  localparam logic [7:0] REG_STATE = 8'h03;
  localparam logic [7:0] REG_ERROR = 8'h04;
  localparam logic [7:0] REG_SNAPSHOT = 8'h05;
  localparam logic [7:0] REG_DISCARD = 8'h08;
  localparam logic [7:0] REG_EDGE_LOSS = 8'h0C;
  localparam logic [7:0] REG_CLAMPS = 8'h10;
  localparam logic [7:0] REG_DROPPED = 8'h20;
  localparam logic [7:0] REG_STATUS_ROW = 8'h30;
  localparam logic [7:0] REG_STATUS_POS = 8'h31;
  localparam logic [7:0] REG_STATUS_LO = 8'h32;
  localparam logic [7:0] REG_STATUS_HI = 8'h33;
  localparam logic [7:0] REG_STATUS_CMD = 8'h34;

  localparam logic [7:0] ID_VALUE = 8'hDC;
  localparam logic [7:0] STATE_IDLE = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'd1;
  localparam logic [7:0] CMD_READ = 8'd2;
  localparam logic [7:0] CMD_FILL_ROW = 8'd3;
  localparam logic [7:0] CMD_FILL_ALL = 8'd4;

  // SIZES AND TIMES
  localparam int TILE_BEATS = 256;
  localparam int WINDOW_ROWS = 256;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_RELEASE_EDGES = 4;
  localparam int RESPONSE_LIMIT = 120;      // ring cycles from a request to its response
  localparam int OUTPUT_RESET_EDGES = 4;    // core edges from core_rst_n falling to a cleared blanking register
  localparam int READY_RESET_EDGES = 7;     // core edges from core_rst_n falling to a low raster_ready, one in hand
  localparam int READY_OFF_EDGES = 8;       // core edges from a CTRL response to a quiet input

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         raster_valid;
  logic         raster_ready;
  logic [127:0] raster_data;
  logic [7:0]   raster_tile;
  logic [5:0]   raster_row;
  logic         blank_valid;
  logic [511:0] blank_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  dce dut (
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

  // FAILURE
  string test_name;
  bit    failed;
  longint core_cycle;

  task automatic fail(input string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (at %0.1f ns, core cycle %0d)", test_name, message, $realtime, core_cycle);
    $finish;
  endtask

  // CLOCKS
  real period_ns;
  int  core_high_ps;
  int  core_low_ps;

  initial begin
    core_clk = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = int'(period_ns * 500.0);
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps / 1000.0) core_clk = 1'b1;
      #(core_high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #2.7;
    forever #5 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // WATCHDOG
  longint watchdog_ns;

  initial begin
    watchdog_ns = 150_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail("watchdog expired");
  end

  // IMAGES
  // Beamlets are good with trim 0 except a few dead ones, each alone in its position, so a
  // pixel meets at most one dead beamlet and no residual reaches sat8's limits. A good pixel's
  // on-time is its share, plus the share that a dead pass before it kept, plus the spill of a
  // dead neighbour in the row's last pass.
  function automatic logic [7:0] dose_of(input int tile, input int column, input int row);
    return 8'((column * 37 + row * 11 + tile * 101 + (column * row) % 7 * 29) % 256);
  endfunction

  function automatic int share_of(input logic [7:0] dose, input int pass);
    return int'(dose) / 4 + (pass == 0 ? int'(dose) % 4 : 0);
  endfunction

  localparam int DEAD_COUNT = 4;
  localparam int DEAD_ROW [DEAD_COUNT] = '{10, 27, 44, 53};
  localparam int DEAD_POSITION [DEAD_COUNT] = '{0, 63, 16, 31};
  localparam logic [15:0] DEAD_ENTRY = 16'h4000;

  bit dead_loaded;
  bit dead [64][64];                        // beamlet row, position

  // Passes of a row pair in time order: those that wrap first
  function automatic int pass_order(input int pair, input int index);
    int wrap;
    wrap = 4;
    for (int pass = 3; pass >= 0; pass--) if (pair + pass * stagger >= 32) wrap = pass;
    return wrap == 4 ? index : (wrap + index) % 4;
  endfunction

  function automatic int previous_pass(input int pair, input int pass);
    for (int index = 1; index < 4; index++) if (pass_order(pair, index) == pass) return pass_order(pair, index - 1);
    return -1;
  endfunction

  // STATE OF THE BENCH
  int  stagger;                             // S held by the engine
  bit  core_reset_active;
  bit  ready_quiet;                         // raster_ready must be low
  int  quiet_delay;                         // core edges before ready_quiet applies
  bit  quiet_after;

  // RASTER SOURCE
  bit  source_run;
  int  tiles_left;
  int  tile_index;                          // image of the tile being sent
  int  tile_beat;
  int  next_tile;
  int  tile_tag;
  int  complete_queue [$];                  // images whose last beat was taken

  function automatic logic [127:0] beat_data(input int tile, input int beat);
    logic [127:0] data;
    for (int q = 0; q < 16; q++) data[8*q +: 8] = dose_of(tile, 16 * (beat % 4) + q, beat / 4);
    return data;
  endfunction

  always @(posedge core_clk) begin
    if (raster_valid && raster_ready === 1'b1 && !core_reset_active) begin
      tile_beat = tile_beat + 1;
      if (tile_beat == TILE_BEATS) begin
        complete_queue.push_back(tile_index);
        tile_beat = 0;
        tiles_left = tiles_left - 1;
        tile_index = next_tile;
        next_tile = next_tile + 1;
        tile_tag = (tile_tag + 1) % 256;
      end
    end
    if (source_run && tiles_left > 0 && !core_reset_active) begin
      raster_valid <= 1'b1;
      raster_data <= beat_data(tile_index, tile_beat);
      raster_tile <= 8'(tile_tag);
      raster_row <= 6'(tile_beat / 4);
    end else begin
      raster_valid <= 1'b0;
      raster_data <= '0;
      raster_tile <= '0;
      raster_row <= '0;
    end
  end

  task automatic source_restart();
    complete_queue.delete();
    tile_beat = 0;
    tiles_left = 0;
    source_run = 1'b0;
  endtask

  task automatic send_tiles(input int tiles);
    tiles_left = tiles;
    source_run = 1'b1;
  endtask

  // READY CHECK
  always @(posedge core_clk) begin
    if (quiet_delay > 0) begin
      quiet_delay = quiet_delay - 1;
      if (quiet_delay == 0) ready_quiet = quiet_after;
    end
    if (ready_quiet && raster_ready !== 1'b0) fail("raster_ready is not low while the input may take no beat");
  end

  task automatic quiet_in(input int edges, input bit quiet);
    quiet_after = quiet;
    quiet_delay = edges;
  endtask

  // BLANKING MONITOR
  // Rows are compared with the schedule and the shares. Without blank_valid, blank_data must be 0,
  // in every cycle and whether or not a row is in flight.
  bit monitor_on;                           // from power-up's reset on
  bit monitor_drain;                        // rows already in the pipeline when a reset met them
  bit window_open;
  int window_tile;
  int window_row;
  int windows_done;
  int rows_seen;

  function automatic logic [511:0] expected_row(input int tile, input int row);
    logic [511:0] data;
    int pass;
    int pair;
    int column;
    int beam;
    int earlier;
    int ontime;
    pass = 3 - (row % 8) / 2;
    pair = ((row / 8 - pass * stagger) % 32 + 32) % 32;
    column = 2 * pair + row % 2;
    beam = (column + 16 * pass) % 64;
    earlier = previous_pass(pair, pass);
    for (int k = 0; k < 64; k++) begin
      ontime = share_of(dose_of(tile, column, k), pass);
      if (dead[beam][k]) begin
        ontime = 0;
      end else begin
        if (earlier >= 0 && dead[(column + 16 * earlier) % 64][k]) ontime += share_of(dose_of(tile, column, k), earlier);
        if (pass_order(pair, 3) == pass) begin
          for (int j = k - 2; j <= k + 2; j++) begin
            if (j != k && j >= 0 && j < 64 && dead[beam][j]) ontime += share_of(dose_of(tile, column, j), pass) / 4;
          end
        end
      end
      data[8*k +: 8] = 8'(ontime);
    end
    return data;
  endfunction

  // Edge loss and dropped dose of a tile, from the dead beamlets' last passes
  int expected_edge_loss;
  int expected_dropped [4];

  function automatic void count_tile(input int tile);
    int pass;
    int share;
    for (int column = 0; column < 64; column++) begin
      for (int index = 0; index < DEAD_COUNT; index++) begin
        if (!dead_loaded || (DEAD_ROW[index] - column + 64) % 16 != 0) continue;
        pass = ((DEAD_ROW[index] - column + 64) % 64) / 16;
        if (pass_order(column / 2, 3) != pass) continue;
        share = share_of(dose_of(tile, column, DEAD_POSITION[index]), pass);
        for (int j = DEAD_POSITION[index] - 2; j <= DEAD_POSITION[index] + 2; j++) begin
          if (j != DEAD_POSITION[index] && (j < 0 || j > 63)) expected_edge_loss += share / 4;
        end
        expected_dropped[DEAD_POSITION[index] / 16] += share % 4;
      end
    end
  endfunction

  logic [511:0] expected;

  always @(posedge core_clk) begin
    if (!monitor_on) begin
    end else if (blank_valid === 1'b1) begin
      if (core_reset_active && !monitor_drain) fail("blank_valid high in a core reset");
      if (!window_open && !monitor_drain) begin
        if (complete_queue.size() == 0) fail("blank row with no complete tile");
        window_tile = complete_queue.pop_front();
        window_row = 0;
        window_open = 1'b1;
      end
      if (window_open) begin
        expected = expected_row(window_tile, window_row);
        if (blank_data !== expected) begin
          for (int k = 0; k < 64; k++) begin
            if (blank_data[8*k +: 8] !== expected[8*k +: 8]) begin
              fail($sformatf("tile %0d window row %0d position %0d: on-time %0d, expected %0d", window_tile, window_row, k,
                             blank_data[8*k +: 8], expected[8*k +: 8]));
            end
          end
        end
        rows_seen = rows_seen + 1;
        window_row = window_row + 1;
        if (window_row == WINDOW_ROWS) begin
          window_open = 1'b0;
          windows_done = windows_done + 1;
          count_tile(window_tile);
        end
      end
    end else begin
      if (blank_valid !== 1'b0) fail("blank_valid unknown");
      if (blank_data !== '0) fail("blank_data is not 0 in a cycle without blank_valid");
      if (window_open && !core_reset_active) fail($sformatf("gap in the window of tile %0d at row %0d", window_tile, window_row));
    end
  end

  // RING OUTPUT
  logic [7:0]  out_bytes [4];
  int          out_count;
  logic [31:0] out_frames [$];

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      out_bytes[out_count] = ring_out_data;
      out_count = out_count + 1;
      if (out_count == 4) begin
        out_frames.push_back({out_bytes[0], out_bytes[1], out_bytes[2], out_bytes[3]});
        out_count = 0;
      end
    end else begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid unknown");
      if (out_count != 0) fail($sformatf("ring output frame cut after %0d bytes", out_count));
    end
  end

  // RING ACCESSES
  // The frame's bytes change just after a ring edge, and the response is awaited before the next request.
  task automatic ring_send(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data);
    logic [7:0] frame [4];
    frame = '{header, address, data, 8'h00};
    for (int index = 0; index < 4; index++) begin
      @(posedge ring_clk);
      #0.1;
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_response(input logic [7:0] address, output logic [7:0] data, output bit error);
    logic [31:0] frame;
    int count;
    for (count = 0; count < RESPONSE_LIMIT && out_frames.size() == 0; count++) @(posedge ring_clk);
    if (out_frames.size() == 0) fail($sformatf("no response to the access of register %02h", address));
    frame = out_frames.pop_front();
    if (frame[31:24] !== 8'hC0) fail($sformatf("ring frame %08h is not a response with hop count 0", frame));
    if (frame[23:16] !== address) fail($sformatf("response %08h carries the wrong address, expected %02h", frame, address));
    if (frame[0] !== 1'b1) fail($sformatf("response %08h is not marked done", frame));
    data = frame[15:8];
    error = frame[1];
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [7:0] data_in,
                             output logic [7:0] data_out, output bit error);
    if (out_frames.size() != 0) fail($sformatf("unexpected ring frame %08h", out_frames[0]));
    ring_send({write ? 2'd1 : 2'd2, 6'd0}, address, data_in);
    ring_response(address, data_out, error);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] echo;
    bit error;
    ring_access(1'b1, address, data, echo, error);
    if (error) fail($sformatf("write of %02h to register %02h carried the error flag", data, address));
    if (echo !== data) fail($sformatf("response to a write of %02h to register %02h echoes %02h", data, address, echo));
    if (address == REG_STAGGER) stagger = int'(data[2:0]) + 1;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [7:0] data);
    bit error;
    ring_access(1'b0, address, 8'h00, data, error);
    if (error) fail($sformatf("read of register %02h carried the error flag", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [7:0] expected, input string what);
    logic [7:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("register %02h %s reads %02h, expected %02h", address, what, data, expected));
  endtask

  task automatic set_enable(input bit enable);
    if (enable) ready_quiet = 1'b0;
    reg_write(REG_CTRL, {7'd0, enable});
    if (!enable) quiet_in(READY_OFF_EDGES, 1'b1);
  endtask

  task automatic wait_idle();
    logic [7:0] state;
    for (int count = 0; count < 40; count++) begin
      reg_read(REG_STATE, state);
      if (state[0]) return;
    end
    fail("the engine never reported IDLE");
  endtask

  // STATUS STORE
  // Entries written by the bench are good with trim 0 and differ only in w, which a good
  // beamlet ignores, so the rows on the blanking link stay those of the shares.
  logic [15:0] status_known [64][64];

  task automatic status_write(input int row, input int position, input logic [15:0] entry);
    reg_write(REG_STATUS_ROW, 8'(row));
    reg_write(REG_STATUS_POS, 8'(position));
    reg_write(REG_STATUS_LO, entry[7:0]);
    reg_write(REG_STATUS_HI, entry[15:8]);
    reg_write(REG_STATUS_CMD, CMD_WRITE);
    status_known[row][position] = entry;
  endtask

  task automatic status_read(input int row, input int position, output logic [15:0] entry);
    reg_write(REG_STATUS_ROW, 8'(row));
    reg_write(REG_STATUS_POS, 8'(position));
    reg_write(REG_STATUS_CMD, CMD_READ);
    reg_read(REG_STATUS_LO, entry[7:0]);
    reg_read(REG_STATUS_HI, entry[15:8]);
  endtask

  task automatic status_expect(input int row, input int position, input string what);
    logic [15:0] entry;
    status_read(row, position, entry);
    if (entry !== status_known[row][position]) begin
      fail($sformatf("status entry of row %0d position %0d %s reads %04h, expected %04h", row, position, what, entry,
                     status_known[row][position]));
    end
  endtask

  task automatic load_dead();
    for (int index = 0; index < DEAD_COUNT; index++) begin
      status_write(DEAD_ROW[index], DEAD_POSITION[index], DEAD_ENTRY);
      dead[DEAD_ROW[index]][DEAD_POSITION[index]] = 1'b1;
    end
    dead_loaded = 1'b1;
  endtask

  task automatic status_fill_all(input logic [15:0] entry);
    reg_write(REG_STATUS_LO, entry[7:0]);
    reg_write(REG_STATUS_HI, entry[15:8]);
    reg_write(REG_STATUS_CMD, CMD_FILL_ALL);
    for (int row = 0; row < 64; row++) begin
      for (int position = 0; position < 64; position++) begin
        status_known[row][position] = entry;
        dead[row][position] = 1'b0;
      end
    end
    dead_loaded = 1'b0;
  endtask

  // RESETS
  task automatic core_reset_pulse(input int cycles);
    core_reset_active = 1'b1;
    monitor_drain = 1'b1;
    #0.2;
    core_rst_n = 1'b0;
    quiet_in(READY_RESET_EDGES, 1'b1);
    for (int count = 0; count < cycles; count++) begin
      @(posedge core_clk);
      if (count == OUTPUT_RESET_EDGES - 1) begin
        monitor_drain = 1'b0;
        window_open = 1'b0;
      end
    end
    #0.2;
    core_rst_n = 1'b1;
    source_restart();
    core_reset_active = 1'b0;
    stagger = 1;
    expected_edge_loss = 0;
    for (int lane = 0; lane < 4; lane++) expected_dropped[lane] = 0;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_active = 1'b1;
    repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    core_reset_active = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.3;
    ring_rst_n = 1'b1;
    repeat (RING_RELEASE_EDGES + 2) @(posedge ring_clk);
    monitor_on = 1'b1;
  endtask

  // CHECKS AFTER A CORE RESET
  // Every register reads its cleared value, every counter reads 0 after a snapshot, the engine
  // is idle, and no row or beat moves while ENABLE is clear.
  task automatic check_cleared(input string what, input bit counters = 1'b1);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CTRL, 8'h00, what);
    reg_expect(REG_STAGGER, 8'h00, what);
    reg_expect(REG_ERROR, 8'h00, what);
    reg_expect(REG_STATUS_ROW, 8'h00, what);
    reg_expect(REG_STATUS_POS, 8'h00, what);
    reg_expect(REG_STATUS_LO, 8'h00, what);
    reg_expect(REG_STATUS_HI, 8'h00, what);
    reg_expect(REG_STATE, STATE_IDLE, what);
    if (counters) check_counters(what);
  endtask

  task automatic expect_word(input logic [7:0] address, input logic [31:0] expected, input string what);
    for (int index = 0; index < 4; index++) reg_expect(address + 8'(index), expected[8*index +: 8], what);
  endtask

  task automatic check_counters(input string what);
    reg_write(REG_SNAPSHOT, 8'h00);
    reg_expect(REG_DISCARD, 8'h00, what);
    reg_expect(REG_DISCARD + 8'd1, 8'h00, what);
    expect_word(REG_EDGE_LOSS, 32'(expected_edge_loss), {what, ", EDGE_LOSS"});
    for (int index = 0; index < 2; index++) reg_expect(REG_CLAMPS + 8'(index), 8'h00, what);
    for (int lane = 0; lane < 4; lane++) expect_word(REG_DROPPED + 8'(4 * lane), 32'(expected_dropped[lane]), $sformatf("%s, DROPPED of lane %0d", what, lane));
  endtask

  // TRAFFIC
  task automatic wait_windows(input int windows, input int limit_cycles);
    longint start;
    start = core_cycle;
    while (windows_done < windows) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) fail($sformatf("%0d of %0d windows exposed", windows_done, windows));
    end
    repeat (30) @(posedge core_clk);
  endtask

  task automatic wait_window_row(input int row, input int limit_cycles);
    longint start;
    start = core_cycle;
    while (!(window_open && window_row >= row)) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) fail($sformatf("no window reached row %0d", row));
    end
  endtask

  task automatic run_tiles(input int tiles);
    int target;
    target = windows_done + tiles;
    send_tiles(tiles);
    set_enable(1'b1);
    wait_windows(target, 600 * tiles + 2000);
    set_enable(1'b0);
    wait_idle();
    if (complete_queue.size() != 0) fail("a complete tile was never exposed");
  endtask

  // RUN: STATUS ACCESSES MET BY A CORE RESET
  // A status command is sent and the core reset falls a given number of core edges after the
  // frame's last byte, across the whole access. The access completes once, the reset clears the
  // registers, the entry holds either its old or its new value, and no other entry changes.
  task automatic status_reset_sweep(input logic [7:0] command, input int offsets, input int step);
    logic [7:0] echo;
    bit error;
    logic [15:0] entry;
    logic [15:0] fresh;
    int row;
    int position;
    int neighbour;
    for (int index = 0; index < offsets; index++) begin
      row = (7 + 13 * index) % 64;
      position = (5 + 19 * index) % 64;
      neighbour = position ^ 1;
      fresh = {8'h00, 8'(16 + index)};
      reg_write(REG_STATUS_ROW, 8'(row));
      reg_write(REG_STATUS_POS, 8'(position));
      reg_write(REG_STATUS_LO, fresh[7:0]);
      reg_write(REG_STATUS_HI, fresh[15:8]);
      if (out_frames.size() != 0) fail($sformatf("unexpected ring frame %08h", out_frames[0]));
      fork
        begin
          ring_send(8'h40, REG_STATUS_CMD, command);
          ring_response(REG_STATUS_CMD, echo, error);
        end
        begin
          @(posedge ring_clk);
          repeat (4) @(posedge ring_clk);
          repeat (index * step) @(posedge core_clk);
          #0.3;
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      if (echo !== command) fail($sformatf("response to STATUS_CMD %0d met by a reset echoes %02h", command, echo));
      repeat (30) @(posedge core_clk);
      check_cleared($sformatf("after a core reset %0d edges into status command %0d", index * step, command), 1'b0);

      // old or new, the whole row alike for a fill
      status_read(row, position, entry);
      if (entry !== status_known[row][position] && entry !== fresh) begin
        fail($sformatf("status entry of row %0d position %0d reads %04h after a reset met its command, expected %04h or %04h",
                       row, position, entry, status_known[row][position], fresh));
      end
      status_known[row][position] = entry;
      if (command == CMD_FILL_ROW && entry == fresh) begin
        for (int other = 0; other < 64; other++) status_known[row][other] = fresh;
      end
      if (command == CMD_FILL_ROW) begin
        for (int other = 0; other < 64; other += 21) status_expect(row, other, "after a reset met a fill of its row");
      end
      $display("status command %0d met by a core reset %0d edges in: error flag %0d, entry %s", command, index * step, error,
               entry == fresh ? "new" : "old");
      status_expect(row, neighbour, "beside an entry whose command a reset met");
      status_expect((row + 1) % 64, position, "in the row after one whose command a reset met");
    end
  endtask

  // RUN: IDLE
  // After power-up every register is cleared. Status entries written while idle read back, the
  // counters stay at 0 while no row is in flight, and rows that follow are exact.
  task automatic run_idle();
    check_cleared("after power-up");
    if (raster_ready !== 1'b0) fail("raster_ready is not low after power-up");
    ready_quiet = 1'b1;
    status_fill_all(16'h0000);
    for (int index = 0; index < 6; index++) status_write((11 * index + 3) % 64, (23 * index + 9) % 64, {8'h00, 8'(index + 1)});
    for (int index = 0; index < 6; index++) status_expect((11 * index + 3) % 64, (23 * index + 9) % 64, "after its write");
    load_dead();
    reg_expect(REG_STATE, STATE_IDLE, "with status accesses done");
    check_counters("after status accesses with no row");
    reg_write(REG_STAGGER, 8'd2);
    run_tiles(2);
    check_counters("after two tiles");
    for (int index = 0; index < 4; index++) status_write((5 * index + 40) % 64, (17 * index + 2) % 64, {8'h00, 8'(index + 40)});
    for (int index = 0; index < 4; index++) status_expect((5 * index + 40) % 64, (17 * index + 2) % 64, "after a write between tiles");
    check_counters("after status accesses between tiles");
    run_tiles(1);
    if (windows_done != 3) fail($sformatf("%0d windows exposed, expected 3", windows_done));
  endtask

  // RUN: CORE RESET IN TRAFFIC
  // The reset falls in mid-window with the next tile half written. Afterwards no row is sent,
  // the registers and counters are cleared, the status entries are kept, and the first tiles
  // after it are exposed exactly.
  task automatic run_traffic_reset();
    status_fill_all(16'h0000);
    for (int index = 0; index < 4; index++) status_write((9 * index + 1) % 64, (29 * index + 4) % 64, {8'h00, 8'(index + 7)});
    load_dead();
    reg_write(REG_STAGGER, 8'd7);
    for (int cut = 0; cut < 2; cut++) begin
      send_tiles(3);
      set_enable(1'b1);
      wait_window_row(cut == 0 ? 37 : 250, 4000);
      core_reset_pulse(CORE_RESET_CYCLES + 3 * cut);
      repeat (300) @(posedge core_clk);
      check_cleared($sformatf("after a core reset in traffic (%0d)", cut));
      for (int index = 0; index < 4; index++) status_expect((9 * index + 1) % 64, (29 * index + 4) % 64, "over a core reset in traffic");
      status_expect(0, 0, "over a core reset in traffic");
      reg_write(REG_STAGGER, 8'(3 * cut));
      run_tiles(2);
      check_counters("after tiles that followed a core reset");
    end
  endtask

  // RUN: CORE RESET IN STATUS ACCESSES
  task automatic run_status_reset();
    status_fill_all(16'h0000);
    status_reset_sweep(CMD_WRITE, 10, 3);
    status_reset_sweep(CMD_FILL_ROW, 4, 7);
    reg_write(REG_STAGGER, 8'd4);
    run_tiles(1);
  endtask

  // MAIN
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    raster_valid = 1'b0;
    raster_data = '0;
    raster_tile = '0;
    raster_row = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    scan_en = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    failed = 1'b0;
    stagger = 1;
    core_reset_active = 1'b0;
    ready_quiet = 1'b0;
    quiet_delay = 0;
    monitor_on = 1'b0;
    monitor_drain = 1'b0;
    window_open = 1'b0;
    windows_done = 0;
    rows_seen = 0;
    dead_loaded = 1'b0;
    expected_edge_loss = 0;
    for (int lane = 0; lane < 4; lane++) expected_dropped[lane] = 0;
    out_count = 0;
    tile_index = 0;
    next_tile = 1;
    tile_tag = 3;
    source_restart();
    if (!$value$plusargs("test=%s", test_name)) test_name = "idle";

    power_up();
    case (test_name)
      "idle": run_idle();
      "traffic_reset": run_traffic_reset();
      "status_reset": run_status_reset();
      default: fail("unknown test");
    endcase
    $display("%0d windows, %0d rows checked", windows_done, rows_seen);
    $display("BENCH PASS");
    $finish;
  end

endmodule
