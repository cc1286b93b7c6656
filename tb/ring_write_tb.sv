// CTRL writes over the ring in mid-traffic, checked at the core edge that the interface states.
`timescale 1ns/1ps

module ring_write_tb;

  // ENGINES
  localparam int ENGINES = 3;
  localparam int TESTED = 0;
  localparam int ACCEPTING = 1;             // REFUSE_SPILL held at 0
  localparam int REFUSING = 2;              // REFUSE_SPILL held at 1

  // STATED CYCLES
  // Core edges after C, the first core_clk edge after the ring_clk edge that follows the one
  // taking a write's last byte (the interface specification, Register write timing).
  localparam int EXECUTE_EDGE = 4;          // the register holds the written value
  localparam int ROW_EDGE = 17;             // first blank_data row with the new REFUSE_SPILL
  localparam int READY_EDGE = 6;            // first raster_ready with the new ENABLE

  // REGISTERS AND FRAMES
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS_ROW = 8'h30;
  localparam logic [7:0] REG_STATUS_POS = 8'h31;
  localparam logic [7:0] REG_STATUS_LO = 8'h32;
  localparam logic [7:0] REG_STATUS_HI = 8'h33;
  localparam logic [7:0] REG_STATUS_CMD = 8'h34;
  localparam logic [7:0] HEADER_WRITE = 8'h40;
  localparam logic [7:0] HEADER_RESPONSE = 8'hC0;
  localparam logic [7:0] RESPONSE_DONE = 8'h01;

  // STATUS
  // Stuck-on beamlets spill a negative dose at every pass, so every row tells the two settings
  // apart in every lane. Their neighbours get doses of 252 or more: a share of 63 then keeps
  // the command from going negative, and the residuals stay the same whatever the rows refuse.
  // Dead beamlets add positive spill from their later passes. Defects lie at least five
  // positions apart, so no pixel takes spill from two of them, and 15, 32 and 48 spill across
  // a lane boundary.
  localparam int STUCK_COLUMNS = 5;
  localparam int DEAD_COLUMNS = 4;
  localparam int STUCK [STUCK_COLUMNS] = '{1, 15, 32, 48, 62};
  localparam int DEAD [DEAD_COLUMNS] = '{8, 23, 40, 55};
  localparam logic [7:0] GOOD_HIGH = 8'h05; // good, trim 5
  localparam logic [7:0] STUCK_HIGH = 8'h80;
  localparam logic [7:0] DEAD_HIGH = 8'h40;

  // SWEEPS
  // Each sweep makes an even number of writes, so that it ends with the setting it began with.
  localparam int PHASE_BINS = 48;           // across the core cycle, for REFUSE_SPILL
  localparam int ENABLE_BINS = 24;          // for each source mode of the ENABLE sweep
  localparam int LATE_WRITES = 12;          // each sweep, with C in the first stage's window
  localparam int LATE_PHASE_PS = 96;
  localparam int ABANDON_BEATS = 128;       // the ENABLE sweep's tiles never complete
  localparam int RING_PERIOD_PS = 10000;
  localparam int PLAN_LIMIT = 2000;         // ring cycles searched for a phase
  localparam int RESPONSE_LIMIT = 200;      // ring cycles to a response, fill of every row included
  localparam int ERRORS_SHOWN = 20;

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic raster_valid;
  logic [127:0] raster_data;
  logic [7:0] raster_tile;
  logic [5:0] raster_row;
  logic scan_en;
  logic [4:0] scan_in;

  logic raster_ready [ENGINES];
  logic blank_valid [ENGINES];
  logic [511:0] blank_data [ENGINES];
  logic ring_in_valid [ENGINES];
  logic [7:0] ring_in_data [ENGINES];
  logic ring_out_valid [ENGINES];
  logic [7:0] ring_out_data [ENGINES];
  logic [4:0] scan_out [ENGINES];

  dce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .raster_valid(raster_valid),
    .raster_ready(raster_ready[TESTED]),
    .raster_data(raster_data),
    .raster_tile(raster_tile),
    .raster_row(raster_row),
    .blank_valid(blank_valid[TESTED]),
    .blank_data(blank_data[TESTED]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid[TESTED]),
    .ring_in_data(ring_in_data[TESTED]),
    .ring_out_valid(ring_out_valid[TESTED]),
    .ring_out_data(ring_out_data[TESTED]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out[TESTED])
  );

  dce accepting (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .raster_valid(raster_valid),
    .raster_ready(raster_ready[ACCEPTING]),
    .raster_data(raster_data),
    .raster_tile(raster_tile),
    .raster_row(raster_row),
    .blank_valid(blank_valid[ACCEPTING]),
    .blank_data(blank_data[ACCEPTING]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid[ACCEPTING]),
    .ring_in_data(ring_in_data[ACCEPTING]),
    .ring_out_valid(ring_out_valid[ACCEPTING]),
    .ring_out_data(ring_out_data[ACCEPTING]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out[ACCEPTING])
  );

  dce refusing (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .raster_valid(raster_valid),
    .raster_ready(raster_ready[REFUSING]),
    .raster_data(raster_data),
    .raster_tile(raster_tile),
    .raster_row(raster_row),
    .blank_valid(blank_valid[REFUSING]),
    .blank_data(blank_data[REFUSING]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid[REFUSING]),
    .ring_in_data(ring_in_data[REFUSING]),
    .ring_out_valid(ring_out_valid[REFUSING]),
    .ring_out_data(ring_out_data[REFUSING]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out[REFUSING])
  );

  // ERRORS
  int error_count;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN) $display("ring-write: ERROR %s (at %0.3f ns)", message, $realtime);
  endfunction

  task automatic abort(input string message);
    report_error(message);
    $display("ring-write: aborted");
    $error("ring write test aborted");
    $display("RING-WRITE FAIL");
    $finish;
  endtask

  int random_state;

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >>> 8) & 32'h7fffff) % range;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // CLOCKS
  // Each generator counts its edge before raising the clock, so that every process woken by
  // the edge reads that edge's number.
  longint core_period_ps;
  longint core_edge_index;
  longint core_edge_ps;
  longint ring_edge_index;
  longint ring_edge_ps;

  initial begin
    real period_ns;
    int high_ps;
    int low_ps;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    core_period_ps = high_ps + low_ps;
    if (core_period_ps < 100) abort($sformatf("core_clk period of %0d ps", core_period_ps));
    core_edge_index = 0;
    core_clk = 1'b0;
    forever begin
      #(low_ps / 1000.0);
      core_edge_index++;
      core_edge_ps = now_ps();
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    ring_edge_index = 0;
    ring_clk = 1'b0;
    #2.7;
    forever begin
      #5;
      if (!ring_clk) begin
        ring_edge_index++;
        ring_edge_ps = now_ps();
      end
      ring_clk = ~ring_clk;
    end
  end

  // RING OUTPUTS
  logic [31:0] responses [ENGINES][$];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_ring_out
    int count;
    logic [23:0] head;

    always @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        count = 0;
      end else if (ring_out_valid[engine] === 1'b1) begin
        if (count == 3) begin
          responses[engine].push_back({head, ring_out_data[engine]});
          count = 0;
        end else begin
          head = {head[15:0], ring_out_data[engine]};
          count++;
        end
      end else if (count != 0) begin
        report_error($sformatf("engine %0d cut a ring frame after %0d bytes", engine, count));
        count = 0;
      end
    end
  end

  // RING ACCESSES
  longint last_byte_ps;                     // R: the ring edge that took the last byte
  longint last_byte_core_edge;              // the last core edge at or before R

  // Sends a write frame on the rings of the targets, starting after the ring edge at hand, and
  // returns just after the edge that takes its last byte.
  task automatic send_frame(input bit [ENGINES-1:0] targets, input logic [7:0] address,
                            input logic [ENGINES-1:0][7:0] values);
    for (int index = 0; index < 4; index++) begin
      #1;
      for (int engine = 0; engine < ENGINES; engine++) begin
        ring_in_valid[engine] = targets[engine];
        case (index)
          0: ring_in_data[engine] = HEADER_WRITE;
          1: ring_in_data[engine] = address;
          2: ring_in_data[engine] = values[engine];
          default: ring_in_data[engine] = 8'h00;
        endcase
      end
      @(posedge ring_clk);
    end
    last_byte_ps = ring_edge_ps;
    last_byte_core_edge = core_edge_index;
    #1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      ring_in_valid[engine] = 1'b0;
      ring_in_data[engine] = 8'h00;
    end
  endtask

  task automatic collect_responses(input bit [ENGINES-1:0] targets, input logic [7:0] address,
                                   input logic [ENGINES-1:0][7:0] values);
    logic [31:0] frame;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!targets[engine]) continue;
      for (int count = 0; responses[engine].size() == 0; count++) begin
        if (count > RESPONSE_LIMIT) abort($sformatf("engine %0d gave no response to a write of %02h to %02h", engine, values[engine], address));
        @(posedge ring_clk);
      end
      frame = responses[engine].pop_front();
      if (frame !== {HEADER_RESPONSE, address, values[engine], RESPONSE_DONE}) begin
        abort($sformatf("engine %0d answered a write of %02h to %02h with %08h", engine, values[engine], address, frame));
      end
    end
  endtask

  task automatic ring_write(input bit [ENGINES-1:0] targets, input logic [7:0] address,
                            input logic [ENGINES-1:0][7:0] values);
    @(posedge ring_clk);
    send_frame(targets, address, values);
    collect_responses(targets, address, values);
  endtask

  task automatic write_all(input logic [7:0] address, input logic [7:0] value);
    ring_write('1, address, {ENGINES{value}});
  endtask

  // STATUS LOAD
  int status_entries;

  task automatic load_status();
    write_all(REG_STATUS_LO, 8'h00);
    write_all(REG_STATUS_HI, GOOD_HIGH);
    write_all(REG_STATUS_CMD, 8'd4);
    for (int column = 0; column < STUCK_COLUMNS + DEAD_COLUMNS; column++) begin
      int position;
      position = column < STUCK_COLUMNS ? STUCK[column] : DEAD[column - STUCK_COLUMNS];
      write_all(REG_STATUS_POS, 8'(position));
      write_all(REG_STATUS_HI, column < STUCK_COLUMNS ? STUCK_HIGH : DEAD_HIGH);
      for (int row = 0; row < 64; row++) begin
        write_all(REG_STATUS_ROW, 8'(row));
        write_all(REG_STATUS_CMD, 8'd1);
        status_entries++;
      end
    end
  endtask

  // IMAGES
  logic [7:0] dose [2][64][64];             // image, raster column u, raster row k

  function automatic bit near_stuck(input int position);
    for (int column = 0; column < STUCK_COLUMNS; column++) begin
      if (position != STUCK[column] && position >= STUCK[column] - 2 && position <= STUCK[column] + 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void make_images();
    for (int image = 0; image < 2; image++) begin
      for (int column = 0; column < 64; column++) begin
        for (int row = 0; row < 64; row++) begin
          dose[image][column][row] = near_stuck(row) ? 8'(252 + next_random(4)) : 8'(next_random(256));
        end
      end
    end
  endfunction

  function automatic logic [127:0] beat_data(input int image, input int beat);
    logic [127:0] data;
    for (int pixel = 0; pixel < 16; pixel++) data[8*pixel +: 8] = dose[image][16 * (beat % 4) + pixel][beat / 4];
    return data;
  endfunction

  // RASTER SOURCE
  bit source_on;
  bit source_stop;                          // stop after the tile in progress
  int tile_beats;                           // beats before the next tile starts
  int beat_index;
  int tile_tag;
  int tile_image;

  always @(posedge core_clk) begin
    if (raster_valid && raster_ready[TESTED]) begin
      beat_index++;
      if (beat_index == tile_beats) begin
        beat_index = 0;
        tile_tag = (tile_tag + 1) % 256;
        tile_image = 1 - tile_image;
        if (source_stop) source_on = 1'b0;
      end
    end
    if (source_on) begin
      raster_valid <= 1'b1;
      raster_data <= beat_data(tile_image, beat_index);
      raster_tile <= 8'(tile_tag);
      raster_row <= 6'(beat_index / 4);
    end else begin
      raster_valid <= 1'b0;
    end
  end

  // EXPECTED SETTINGS
  typedef struct {
    longint edge_index;
    bit value;
    int write;
  } change_t;

  change_t refuse_changes [$];
  change_t ready_changes [$];
  bit refuse_expected;
  bit ready_expected;

  // ROW CHECK
  // Every row of the tested engine must equal the row of the reference that holds the setting
  // which the statement gives for the row's edge. Edges count rising core_clk edges, and a row
  // is named by the edge that launched it onto blank_data.
  bit rows_on;
  bit lockstep_ready_on;
  longint rows_checked;
  longint rows_refused;
  longint rows_informative;
  longint rows_all_lanes;
  longint previous_row_edge;
  bit previous_informative;
  int refuse_writes;
  int refuse_tight;

  function automatic int lanes_equal(input logic [511:0] left, input logic [511:0] right);
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++) count += int'(left[128*lane +: 128] === right[128*lane +: 128]);
    return count;
  endfunction

  function automatic void check_row(input longint launch);
    bit informative;
    int expected_engine;
    int other_engine;
    change_t change;
    informative = blank_data[ACCEPTING] !== blank_data[REFUSING];

    while (refuse_changes.size() != 0 && refuse_changes[0].edge_index <= launch) begin
      change = refuse_changes.pop_front();
      refuse_expected = change.value;
      if (change.edge_index == launch && previous_row_edge == launch - 1 && previous_informative && informative) begin
        refuse_tight++;
      end else begin
        report_error($sformatf("write %0d: rows at edges %0d and %0d cannot tell its boundary", change.write,
                               change.edge_index - 1, change.edge_index));
      end
    end

    expected_engine = refuse_expected ? REFUSING : ACCEPTING;
    other_engine = refuse_expected ? ACCEPTING : REFUSING;
    if (blank_data[TESTED] !== blank_data[expected_engine]) begin
      int expected_lanes;
      int other_lanes;
      expected_lanes = lanes_equal(blank_data[TESTED], blank_data[expected_engine]);
      other_lanes = lanes_equal(blank_data[TESTED], blank_data[other_engine]);
      if (blank_data[TESTED] === blank_data[other_engine]) begin
        report_error($sformatf("row at edge %0d takes REFUSE_SPILL %0d, stated %0d", launch, !refuse_expected, refuse_expected));
      end else if (expected_lanes + other_lanes >= 4 && expected_lanes != 0 && other_lanes != 0) begin
        report_error($sformatf("row at edge %0d mixes both settings (%0d lanes as stated, %0d the other way)", launch,
                               expected_lanes, other_lanes));
      end else begin
        report_error($sformatf("row at edge %0d matches neither reference (REFUSE_SPILL %0d stated)", launch, refuse_expected));
      end
    end

    rows_checked++;
    rows_refused += longint'(refuse_expected);
    rows_informative += longint'(informative);
    rows_all_lanes += longint'(lanes_equal(blank_data[ACCEPTING], blank_data[REFUSING]) == 0);
    previous_row_edge = launch;
    previous_informative = informative;
  endfunction

  // READY CHECK
  bit ready_on;
  longint ready_samples;
  int enable_writes;

  function automatic void check_ready(input longint launch);
    change_t change;
    while (ready_changes.size() != 0 && ready_changes[0].edge_index <= launch) begin
      change = ready_changes.pop_front();
      ready_expected = change.value;
    end
    if (raster_ready[TESTED] !== ready_expected) begin
      report_error($sformatf("raster_ready at edge %0d is %b, stated %b", launch, raster_ready[TESTED], ready_expected));
    end
    ready_samples++;
  endfunction

  always @(posedge core_clk) begin
    longint launch;
    launch = core_edge_index - 1;
    if (rows_on) begin
      if (blank_valid[TESTED] !== blank_valid[ACCEPTING] || blank_valid[TESTED] !== blank_valid[REFUSING]) begin
        report_error($sformatf("blank_valid at edge %0d differs between the engines", launch));
      end
      if (blank_valid[TESTED] === 1'b1) check_row(launch);
    end
    if (lockstep_ready_on && (raster_ready[TESTED] !== raster_ready[ACCEPTING] || raster_ready[TESTED] !== raster_ready[REFUSING])) begin
      report_error($sformatf("raster_ready at edge %0d differs between the engines", launch));
    end
    if (ready_on) check_ready(launch);
  end

  // TIMED WRITES
  // A write is placed so that C follows the request's ring edge by a chosen phase. A late write
  // holds the request synchronizer's first stage for the edge C, as a flop that goes metastable
  // there and resolves to the old level would; that can happen only with C inside the flop's
  // setup window, so late writes use small phases.
  longint phase_seen_low;
  longint phase_seen_high;
  int execute_after_low;                    // core edges from R to the register's change
  int execute_after_high;
  int effect_after_low;                     // core edges from R to the first row or raster_ready changed
  int effect_after_high;
  int late_writes;

  task automatic timed_write(input logic [7:0] value, input int phase_low, input int phase_high, input bit late,
                             input int stated_edge, input bit enable_write);
    longint start_ps;
    longint request_ps;
    longint offset;
    longint phase;
    longint first_edge;
    int gap;
    int after;
    change_t change;

    @(posedge ring_clk);
    start_ps = ring_edge_ps;
    for (gap = 0; ; gap++) begin
      request_ps = start_ps + (gap + 5) * RING_PERIOD_PS;
      offset = (request_ps - core_edge_ps) % core_period_ps;
      phase = core_period_ps - offset;
      if (offset != 0 && phase >= phase_low && phase <= phase_high) break;
      if (gap > PLAN_LIMIT) abort($sformatf("no ring edge found for a phase of %0d to %0d ps", phase_low, phase_high));
    end
    repeat (gap) @(posedge ring_clk);
    send_frame(1 << TESTED, REG_CTRL, {ENGINES{value}});

    @(posedge ring_clk);
    if (ring_edge_ps != request_ps) abort("the request's ring edge is not the planned one");
    if (late) force dut.u_regs.u_req_sync.stage1_q = 1'b0;
    @(posedge core_clk);
    first_edge = core_edge_index;
    if (core_edge_ps - request_ps != phase) abort($sformatf("C follows the request edge by %0d ps, planned %0d", core_edge_ps - request_ps, phase));
    if (late) begin
      #0.05;
      release dut.u_regs.u_req_sync.stage1_q;
      late_writes++;
    end

    change.edge_index = first_edge + stated_edge + longint'(late);
    change.value = enable_write ? value[0] : value[1];
    change.write = enable_write ? enable_writes : refuse_writes;
    if (enable_write) begin
      ready_changes.push_back(change);
      enable_writes++;
    end else begin
      refuse_changes.push_back(change);
      refuse_writes++;
    end

    if (phase < phase_seen_low) phase_seen_low = phase;
    if (phase > phase_seen_high) phase_seen_high = phase;
    after = int'(first_edge + EXECUTE_EDGE + longint'(late) - last_byte_core_edge);
    if (after < execute_after_low) execute_after_low = after;
    if (after > execute_after_high) execute_after_high = after;
    after = int'(change.edge_index - last_byte_core_edge);
    if (after < effect_after_low) effect_after_low = after;
    if (after > effect_after_high) effect_after_high = after;

    collect_responses(1 << TESTED, REG_CTRL, {ENGINES{value}});
  endtask

  // Phases across the whole core cycle, one bin a write, the bins in a spread order; then late
  // writes in the first stage's window; then both ends of the cycle.
  task automatic phase_sweep(input int bin_count, input int stated_edge, input bit enable_write, inout bit setting,
                             input logic [7:0] other_bits);
    int bin;
    int low;
    for (int index = 0; index < bin_count + LATE_WRITES + 2; index++) begin
      setting = !setting;
      if (index < bin_count) begin
        bin = (index * 29) % bin_count;
        low = 1 + int'(bin * (core_period_ps - 1) / bin_count);
        timed_write(enable_write ? {other_bits[7:1], setting} : {other_bits[7:2], setting, other_bits[0]}, low,
                    int'((bin + 1) * (core_period_ps - 1) / bin_count), 1'b0, stated_edge, enable_write);
      end else if (index < bin_count + LATE_WRITES) begin
        low = 1 + (index - bin_count) * LATE_PHASE_PS / LATE_WRITES;
        timed_write(enable_write ? {other_bits[7:1], setting} : {other_bits[7:2], setting, other_bits[0]}, low,
                    (index - bin_count + 1) * LATE_PHASE_PS / LATE_WRITES, 1'b1, stated_edge, enable_write);
      end else begin
        low = index == bin_count + LATE_WRITES ? 1 : int'(core_period_ps - 1);
        timed_write(enable_write ? {other_bits[7:1], setting} : {other_bits[7:2], setting, other_bits[0]}, low, low,
                    1'b0, stated_edge, enable_write);
      end
    end
  endtask

  // SEQUENCE
  int request_edge_low;
  int request_edge_high;

  function automatic void judge_after_request(input string what, input int stated_edge);
    $display("ring-write: %s at core edge %0d to %0d after R, stated %0d to %0d", what, effect_after_low, effect_after_high,
             request_edge_low + stated_edge, request_edge_high + stated_edge);
    if (effect_after_low < request_edge_low + stated_edge || effect_after_high > request_edge_high + stated_edge) begin
      report_error($sformatf("%s outside the stated core edges after R", what));
    end
    effect_after_low = 1 << 30;
    effect_after_high = -1;
  endfunction

  initial begin
    bit refuse_setting;
    bit enable_setting;
    longint quiet;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    raster_valid = 1'b0;
    raster_data = '0;
    raster_tile = '0;
    raster_row = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      ring_in_valid[engine] = 1'b0;
      ring_in_data[engine] = 8'h00;
    end
    random_state = 1;
    void'($value$plusargs("seed=%d", random_state));
    make_images();
    tile_beats = 256;
    phase_seen_low = 1 << 30;
    phase_seen_high = -1;
    execute_after_low = 1 << 30;
    execute_after_high = -1;
    effect_after_low = 1 << 30;
    effect_after_high = -1;
    previous_row_edge = -2;

    // C is the 11th or 12th core edge after R at 943 ps and 10 ns. A late write keeps to the
    // 11th, since its C lies within a few ps of the request edge.
    request_edge_low = int'(RING_PERIOD_PS / core_period_ps) + 1;
    request_edge_high = int'((RING_PERIOD_PS + core_period_ps - 1) / core_period_ps) + 1;

    // RESETS
    fork
      begin
        repeat (20) @(posedge core_clk);
        #0.2 core_rst_n = 1'b1;
        repeat (20) @(posedge core_clk);
      end
      begin
        repeat (10) @(posedge ring_clk);
        #0.3 ring_rst_n = 1'b1;
        repeat (6) @(posedge ring_clk);
      end
    join

    // STATUS AND START
    load_status();
    $display("ring-write: status loaded in all three engines, %0d defect entries (stuck-on at 1, 15, 32, 48, 62; dead at 8, 23, 40, 55)",
             status_entries);
    ring_write('1, REG_CTRL, {8'h03, 8'h01, 8'h01});
    lockstep_ready_on = 1'b1;
    rows_on = 1'b1;
    source_on = 1'b1;
    while (blank_valid[TESTED] !== 1'b1) @(posedge core_clk);
    repeat (300) @(posedge core_clk);

    // REFUSE_SPILL SWEEP
    refuse_setting = 1'b0;
    phase_sweep(PHASE_BINS, ROW_EDGE, 1'b0, refuse_setting, 8'h01);
    source_stop = 1'b1;
    quiet = 0;
    while (quiet < 400) begin
      @(posedge core_clk);
      quiet = blank_valid[TESTED] === 1'b1 || source_on ? 0 : quiet + 1;
    end
    rows_on = 1'b0;
    lockstep_ready_on = 1'b0;
    if (refuse_changes.size() != 0) report_error($sformatf("%0d writes left no boundary in the rows", refuse_changes.size()));
    $display("ring-write: REFUSE_SPILL: %0d writes (%0d late), C after the request edge by %0d to %0d ps, %0d boundaries seen between two telling rows",
             refuse_writes, late_writes, phase_seen_low, phase_seen_high, refuse_tight);
    $display("ring-write: rows compared %0d (%0d stated refusing), telling the settings apart %0d, in all four lanes %0d",
             rows_checked, rows_refused, rows_informative, rows_all_lanes);
    judge_after_request("first row with the new REFUSE_SPILL", ROW_EDGE);

    // ENABLE SWEEP
    // First with no beat offered, so that X's clock is gated when a write arrives; then with a
    // beat offered in every cycle, in tiles that are abandoned before they complete, so that a
    // tile half is always free and raster_ready follows ENABLE alone.
    if (raster_ready[TESTED] !== 1'b1) report_error("raster_ready is low before the ENABLE sweep");
    ready_expected = 1'b1;
    ready_on = 1'b1;
    enable_setting = 1'b1;
    late_writes = 0;
    phase_sweep(ENABLE_BINS, READY_EDGE, 1'b1, enable_setting, 8'h00);
    repeat (20) @(posedge core_clk);
    tile_beats = ABANDON_BEATS;
    beat_index = 0;
    source_stop = 1'b0;
    source_on = 1'b1;
    phase_sweep(ENABLE_BINS, READY_EDGE, 1'b1, enable_setting, 8'h00);
    repeat (40) @(posedge core_clk);
    ready_on = 1'b0;
    source_on = 1'b0;
    if (ready_changes.size() != 0) report_error($sformatf("%0d ENABLE writes were not reached", ready_changes.size()));
    $display("ring-write: ENABLE: %0d writes (%0d late), raster_ready checked at %0d edges", enable_writes, late_writes,
             ready_samples);
    judge_after_request("first raster_ready with the new ENABLE", READY_EDGE);

    // SUMMARY
    effect_after_low = execute_after_low;
    effect_after_high = execute_after_high;
    judge_after_request("CTRL written", EXECUTE_EDGE);
    if (refuse_writes != PHASE_BINS + LATE_WRITES + 2 || refuse_tight != refuse_writes) report_error("not every REFUSE_SPILL write was judged");
    if (enable_writes != 2 * (ENABLE_BINS + LATE_WRITES + 2)) report_error("not every ENABLE write was made");
    if (rows_checked == 0 || rows_informative == 0 || ready_samples == 0) report_error("nothing was compared");
    $display("ring-write: %0d errors", error_count);
    if (error_count != 0) begin
      $error("ring write test failed");
      $display("RING-WRITE FAIL");
    end else begin
      $display("RING-WRITE PASS");
    end
    $finish;
  end

  initial begin
    longint watchdog_ns;
    watchdog_ns = 2_000_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    abort("watchdog expired");
  end

endmodule
