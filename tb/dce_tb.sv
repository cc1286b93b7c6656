// Self-checking top-level testbench of the Dhole-DCE engine.
module dce_tb;
  import dce_pkg::*;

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
  localparam logic [7:0] ERROR_TAG = 8'h01;
  localparam logic [7:0] ERROR_REFUSED = 8'h02;
  localparam logic [7:0] ERROR_CLAMP = 8'h04;
  localparam logic [7:0] STATE_IDLE = 8'h01;
  localparam logic [7:0] STATE_WINDOW = 8'h02;

  // FRAME KINDS
  localparam logic [1:0] KIND_RESERVED = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  // LIMITS
  localparam int IMAGE_LIMIT = 4;
  localparam int SLOT_LIMIT = 8;            // the case's images, then its spill acceptance windows
  localparam int NO_CHANGE = 256;           // a spill acceptance window's change row: none
  localparam int WINDOW_ROWS = 256;
  localparam int TILE_BEATS = 256;
  localparam int RESPONSE_CYCLES = 100;     // ring cycles from the last request byte
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_RELEASE_EDGES = 4;    // ring_clk edges from ring_rst_n rising to the node's release
  localparam int FORWARD_DELAY = 5;
  localparam int REGISTER_RESPONSE = 9;     // ring cycles from a request header to its response
  localparam int STATUS_RESPONSE = 10;
  localparam int START_LATENCY = 20;        // last beat taken to the first blank row
  // STATUS SWEEP TIMING
  // A frame's register access crosses to the core at ring edge REQUEST_RING_EDGE after the
  // edge that drives the frame's first byte. A beat that the source holds and releases just
  // after core edge ACCESS_ALIGN + d, counted from the first core edge after that ring edge,
  // is written (beat 0) or starts the window (beat 255) d core cycles after the access is
  // executed. Both numbers were measured on the RTL; they place the sweep, and no check
  // depends on them.
  localparam int REQUEST_RING_EDGE = 5;
  localparam int ACCESS_ALIGN = 1;
  localparam int ENABLED_FIRST_OFFSET = -25;  // the sweeps of status commands with ENABLE set
  localparam int ENABLED_OFFSETS = 50;
  localparam int ENABLE_SETTLE = 20;        // core cycles from the CTRL response to a quiet input
  // SPILL ACCEPTANCE TIMING
  // A CTRL write whose access is executed REFUSE_ROW_OFFSET + r core cycles after the start
  // of a window (both in the sense of ACCESS_ALIGN above) takes effect from the window's
  // row r on: the window starts 2 cycles after its last beat is taken, X presents row r
  // 5 + r cycles after the start, and the top's share stage takes the register's value in
  // that cycle (the interface specification, Latencies). The number was measured on the
  // RTL with the cases' windows, whose rows tell a change one row later or up to three rows
  // earlier apart in lane 0: the runs with such a change pass with 5 and fail with 3, 4, 6
  // and 7. Every row is compared with the model.
  localparam int REFUSE_ROW_OFFSET = 5;

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic raster_valid;
  logic raster_ready;
  logic [127:0] raster_data;
  logic [7:0] raster_tile;
  logic [5:0] raster_row;
  logic blank_valid;
  logic [511:0] blank_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  dce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .raster_valid(raster_valid),
    .raster_ready(raster_ready),
    .raster_data(raster_data),
    .raster_tile(raster_tile),
    .raster_row(raster_row),
    .blank_valid(blank_valid),
    .blank_data(blank_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  logic [31:0] setup_words [0:511];
  logic [127:0] raster_words [0:IMAGE_LIMIT*TILE_BEATS-1];
  logic [511:0] blank_words [0:SLOT_LIMIT*WINDOW_ROWS-1];
  logic [63:0] script_words [0:63];

  string test_name;
  string case_name;
  int seed;
  int stagger;                              // S of the case
  int image_count;
  int command_count;
  int probe_position;
  logic [15:0] probe_original;
  logic [15:0] probe_replacement;
  // A slot is a window that the case gives: its images first (slot = image), then its spill
  // acceptance windows, each an image with a CTRL.REFUSE_SPILL setting.
  int slot_image [SLOT_LIMIT];
  int slot_edge_loss [SLOT_LIMIT];
  int slot_dropped [SLOT_LIMIT][4];
  int refusal_count;                        // spill acceptance windows
  bit refusal_initial [SLOT_LIMIT];         // REFUSE_SPILL at the window's first row
  int refusal_row [SLOT_LIMIT];             // the row from which it takes refusal_value, or NO_CHANGE
  bit refusal_value [SLOT_LIMIT];

  // BENCH STATE
  longint core_cycle;
  longint ring_cycle;
  int random_state;
  bit monitor_on;                           // the blanking monitor checks every cycle
  int core_resets;                          // core reset pulses applied
  int ring_resets;

  // ADDRESS LISTS AND SWEEPS
  logic [7:0] unused_addresses [10];
  logic [7:0] read_only_addresses [10];
  logic [7:0] bad_commands [4];
  int sweep_count;
  int sweep_step;
  int power_up_wait;

  logic [15:0] status_map [64][64];         // status entries as the case's commands leave them

  // FAILURE
  bit failed;

  task automatic fail(input string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (at %0.1f ns, core cycle %0d)", test_name, message, $realtime, core_cycle);
    $finish;
  endtask

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >>> 8) & 32'h7fffff) % range;
  endfunction

  // CLOCKS
  real period_ns;
  realtime core_edge_time;                  // last rising edge of each clock
  realtime ring_edge_time;
  int core_high_ps;
  int core_low_ps;

  initial begin
    core_clk = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = int'(period_ns * 500.0);
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps / 1000.0) core_clk = 1'b1;
      core_edge_time = $realtime;
      #(core_high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges drift across the core cycle.
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #5 ring_clk = ~ring_clk;
      if (ring_clk) ring_edge_time = $realtime;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // WATCHDOG
  longint watchdog_ns;

  initial begin
    watchdog_ns = 400_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail("watchdog expired");
  end

  // RESET CONTROL
  bit core_reset_active;                    // the bench holds core_rst_n low
  bit ring_reset_active;
  bit enable_set;                           // the bench last wrote ENABLE as 1
  bit refuse_set;                           // the bench last wrote REFUSE_SPILL as 1
  bit ready_quiet;                          // raster_ready must be low
  bit enable_forbid;                        // no window may start
  longint enable_off_cycle;

  // RASTER SOURCE
  bit source_run;
  bit source_script;
  bit source_hold;                          // stopped at a script checkpoint or reset marker
  bit source_abort;
  int source_gap;                           // percent of free cycles without an offer
  int tiles_left;                           // -1 sends without end
  int script_count;
  int script_next;
  int hold_entry;
  bit tile_loaded;
  int tile_image;
  int tile_tag;
  int tile_beat;
  int tile_end;
  int tile_skip;
  bit tile_exposed;
  int next_tag;
  int next_image;
  int source_slot;                          // the slot of every tile, or -1 for the images in turn
  int junk_left;                            // beats to send that start no tile
  int hold_beat;                            // the source offers no beat of this index until it is -1
  bit offer_junk;
  int image_queue [$];
  longint complete_queue [$];               // cycle in which the last beat of the tile was taken
  bit skip_queue [$];
  int epoch_queue [$];
  int enable_off_count;                     // CTRL writes that cleared ENABLE
  bit ctrl_off_pending;

  function automatic void load_tile();
    logic [63:0] entry;
    if (source_script) begin
      if (script_next >= script_count) return;
      entry = script_words[script_next + 1];
      if (entry[40] && hold_entry != script_next) begin
        source_hold = 1'b1;
        hold_entry = script_next;
        return;
      end
      tile_tag = int'(entry[7:0]);
      tile_image = int'(entry[11:8]);
      tile_beat = int'(entry[20:12]);
      tile_end = int'(entry[29:21]);
      tile_skip = int'(entry[38:30]);
      tile_exposed = entry[39];
      script_next = script_next + 1;
    end else begin
      if (tiles_left == 0) return;
      if (tiles_left > 0) tiles_left = tiles_left - 1;
      tile_tag = next_tag;
      tile_image = source_slot >= 0 ? source_slot : next_image;
      tile_beat = 0;
      tile_end = TILE_BEATS;
      tile_skip = TILE_BEATS;
      tile_exposed = 1'b1;
      next_tag = (next_tag + 1) % 256;
      if (source_slot < 0) next_image = (next_image + 1) % image_count;
    end
    if (tile_beat == tile_skip) tile_beat = tile_beat + 1;
    tile_loaded = 1'b1;
  endfunction

  function automatic void finish_tile();
    logic [63:0] entry;
    tile_loaded = 1'b0;
    if (tile_exposed) begin
      image_queue.push_back(tile_image);
      complete_queue.push_back(core_cycle);
      skip_queue.push_back(ctrl_off_pending);
      epoch_queue.push_back(enable_off_count);
    end
    if (source_script) begin
      entry = script_words[script_next];
      if (entry[41]) begin
        source_hold = 1'b1;
        hold_entry = script_next - 1;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (raster_valid && raster_ready && !source_abort) begin
      if (offer_junk) begin
        junk_left = junk_left - 1;
      end else begin
        tile_beat = tile_beat + 1;
        if (tile_beat == tile_skip) tile_beat = tile_beat + 1;
        if (tile_beat >= tile_end) finish_tile();
      end
    end
    if (source_abort) begin
      tile_loaded = 1'b0;
      source_abort = 1'b0;
    end
    if (!tile_loaded && !source_hold && source_run) load_tile();
    if (raster_valid && !raster_ready && (tile_loaded || offer_junk) && !core_reset_active) begin
      raster_valid <= 1'b1;
    end else if (tile_loaded && source_run && !source_hold && !core_reset_active && tile_beat != hold_beat
                 && next_random(100) >= source_gap) begin
      offer_junk = 1'b0;
      raster_valid <= 1'b1;
      raster_data <= raster_words[slot_image[tile_image] * TILE_BEATS + tile_beat];
      raster_tile <= 8'(tile_tag);
      raster_row <= 6'(tile_beat / 4);
    end else if (!tile_loaded && junk_left > 0 && !core_reset_active) begin
      // beats that never start a tile
      offer_junk = 1'b1;
      raster_valid <= 1'b1;
      raster_data <= {4{32'(next_random(1 << 20))}};
      raster_tile <= 8'h55;
      raster_row <= 6'(1 + next_random(63));
    end else begin
      offer_junk = 1'b0;
      raster_valid <= 1'b0;
      raster_data <= {4{32'(next_random(1 << 20))}};
      raster_tile <= 8'(next_random(256));
      raster_row <= 6'(next_random(64));
    end
  end

  // INPUT CHECKS
  always @(posedge core_clk) begin
    if (ready_quiet && raster_ready === 1'b1) fail("raster_ready high while the input must take no beat");
    if (raster_ready !== 1'b0 && raster_ready !== 1'b1 && !core_reset_active && monitor_on) fail("raster_ready unknown");
  end

  // BLANKING MONITOR
  bit window_open;
  int window_image;
  int window_row;
  int windows_started;
  int windows_done;                         // since the last core reset
  int rows_seen;
  longint first_row_cycle;
  longint last_row_cycle;
  realtime first_row_time;
  realtime last_row_time;
  longint window_start_cycle;
  realtime window_start_time;
  int expected_edge_loss;
  int expected_dropped [4];
  int current_stagger;                      // S held by the engine, for messages

  function automatic string row_name(input int image, input int row);
    int round_index;
    int pass_index;
    int pair;
    round_index = row / 8;
    pass_index = 3 - (row % 8) / 2;
    pair = ((round_index - pass_index * current_stagger) % 32 + 32) % 32;
    if (image >= image_count) begin
      return $sformatf("spill acceptance window %0d (image %0d) window cycle %0d (pass %0d, row u %0d)", image - image_count,
                       slot_image[image], row, pass_index, 2 * pair + row % 2);
    end
    return $sformatf("image %0d window cycle %0d (pass %0d, row u %0d)", image, row, pass_index, 2 * pair + row % 2);
  endfunction

  always @(posedge core_clk) begin
    if (monitor_on) begin
      if (blank_valid === 1'b1) begin
        if (!window_open) begin
          if (image_queue.size() == 0) fail("blank row with no complete tile waiting");
          if (enable_forbid && core_cycle > enable_off_cycle + ENABLE_SETTLE) fail("a window started after ENABLE was cleared");
          window_image = image_queue.pop_front();
          check_start();
          window_open = 1'b1;
          window_row = 0;
          windows_started = windows_started + 1;
          window_start_cycle = core_cycle;
          window_start_time = core_edge_time;
        end
        check_row();
      end else begin
        if (blank_valid !== 1'b0) fail("blank_valid unknown");
        if (blank_data !== '0) fail("blank_data is not 0 in a cycle without blank_valid");
        if (window_open && !core_reset_active) fail($sformatf("gap in the window before %s", row_name(window_image, window_row)));
      end
    end
  end

  // A window starts as soon as its tile is complete and the one before it has ended.
  longint previous_end;

  task automatic check_start();
    longint complete;
    longint expected;
    bit skip;
    int epoch;
    complete = complete_queue.pop_front();
    skip = skip_queue.pop_front();
    epoch = epoch_queue.pop_front();
    expected = complete + START_LATENCY;
    if (previous_end >= 0 && previous_end + 1 > expected) expected = previous_end + 1;
    if (!skip && epoch == enable_off_count && core_cycle != expected) begin
      fail($sformatf("window started %0d cycles after its last beat and %0d after the previous window, expected %0d",
                     core_cycle - complete, core_cycle - previous_end, expected - complete));
    end
  endtask

  task automatic check_row();
    logic [511:0] expected;
    expected = blank_words[window_image * WINDOW_ROWS + window_row];
    if (blank_data !== expected) begin
      for (int k = 0; k < 64; k++) begin
        if (blank_data[8*k +: 8] !== expected[8*k +: 8]) begin
          fail($sformatf("blank row mismatch at %s, position %0d: got %0d, expected %0d",
                         row_name(window_image, window_row), k, blank_data[8*k +: 8], expected[8*k +: 8]));
        end
      end
    end
    if (rows_seen == 0) begin
      first_row_cycle = core_cycle;
      first_row_time = $realtime;
    end
    rows_seen = rows_seen + 1;
    last_row_cycle = core_cycle;
    last_row_time = $realtime;
    window_row = window_row + 1;
    if (window_row == WINDOW_ROWS) begin
      previous_end = core_cycle;
      window_open = 1'b0;
      windows_done = windows_done + 1;
      expected_edge_loss = expected_edge_loss + slot_edge_loss[window_image];
      for (int lane = 0; lane < 4; lane++) expected_dropped[lane] = expected_dropped[lane] + slot_dropped[window_image][lane];
    end
  endtask

  function automatic void monitor_restart();
    window_open = 1'b0;
    windows_done = 0;
    previous_end = -1;
    image_queue.delete();
    complete_queue.delete();
    skip_queue.delete();
    epoch_queue.delete();
    expected_edge_loss = 0;
    for (int lane = 0; lane < 4; lane++) expected_dropped[lane] = 0;
  endfunction

  // RING OUTPUT MONITOR
  bit ring_monitor_on;
  int out_count;
  logic [7:0] out_bytes [4];
  longint out_first_cycle;
  logic [31:0] out_frames [$];
  longint out_cycles [$];

  bit ring_trace;

  always @(posedge ring_clk) begin
    if (ring_trace && (ring_in_valid || ring_out_valid)) begin
      $display("ring %0d: in %b %02h out %b %02h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    end
    if (!ring_rst_n || !ring_monitor_on) begin
      out_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (out_count == 0) out_first_cycle = ring_cycle;
      out_bytes[out_count] = ring_out_data;
      out_count = out_count + 1;
      if (out_count == 4) begin
        out_frames.push_back({out_bytes[0], out_bytes[1], out_bytes[2], out_bytes[3]});
        out_cycles.push_back(out_first_cycle);
        out_count = 0;
      end
    end else begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid unknown");
      if (out_count != 0) fail($sformatf("ring output frame cut after %0d bytes", out_count));
    end
  end

  // RING CONTROLLER
  // Ring inputs change shortly after the edge, since tasks of an initial block assign at once.
  bit frame_started;
  longint frame_sample_cycle;               // ring edge that samples the first byte
  bit send_immediate;                       // first byte is sampled by the next edge

  // FRAME SENDER
  // Frames and accesses are served by one process each, which keeps every caller small.
  bit send_request;
  logic [7:0] send_bytes [4];
  int send_length;

  initial begin
    send_request = 1'b0;
    forever begin
      wait (send_request);
      for (int index = 0; index < send_length; index++) begin
        if (index != 0 || !send_immediate) begin
          @(posedge ring_clk);
          #0.1;
        end else begin
          #0.05;
        end
        if (index == 0) frame_sample_cycle = ring_cycle;
        ring_in_valid = 1'b1;
        ring_in_data = send_bytes[index];
        frame_started = 1'b1;
      end
      send_immediate = 1'b0;
      @(posedge ring_clk);
      #0.1;
      ring_in_valid = 1'b0;
      ring_in_data = 8'(next_random(256));
      send_request = 1'b0;
    end
  end

  task automatic ring_send(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data,
                           input logic [7:0] status, input int length = 4);
    send_bytes[0] = header;
    send_bytes[1] = address;
    send_bytes[2] = data;
    send_bytes[3] = status;
    send_length = length;
    send_request = 1'b1;
    wait (!send_request);
  endtask

  function automatic logic [7:0] header_of(input logic [1:0] kind, input int hops);
    return {kind, 6'(hops)};
  endfunction

  // Waits for a frame on the ring output; returns 0 when none came.
  longint frame_cycle;                      // ring edge that sampled the first byte of the last frame taken

  task automatic ring_wait_frame(input int cycles, output bit received, output logic [31:0] frame);
    received = 1'b0;
    frame = '0;
    for (int count = 0; count < cycles; count++) begin
      if (out_frames.size() != 0) break;
      @(posedge ring_clk);
    end
    if (out_frames.size() != 0) begin
      received = 1'b1;
      frame = out_frames.pop_front();
      frame_cycle = out_cycles.pop_front();
    end
  endtask

  // ACCESS SERVER
  bit access_request;
  bit access_write;
  logic [7:0] access_address;
  logic [7:0] access_data;
  logic [7:0] access_read_data;
  bit access_error;

  initial begin
    access_request = 1'b0;
    forever begin
      bit received;
      logic [31:0] frame;
      int resets;
      longint delay;
      longint expected_delay;
      wait (access_request);
      if (out_frames.size() != 0) fail($sformatf("unexpected ring frame %08h", out_frames[0]));
      resets = core_resets + ring_resets;
      ring_send(header_of(access_write ? KIND_WRITE : KIND_READ, 0), access_address, access_data, 8'h00);
      ring_wait_frame(RESPONSE_CYCLES, received, frame);
      if (!received) fail($sformatf("no response to the access of register %02h", access_address));
      check_response(frame, access_address);
      if (access_write && frame[15:8] !== access_data) fail($sformatf("response %08h to a write of %02h does not echo it", frame, access_data));
      if (!access_write && frame[1] && frame[15:8] !== 8'h00) fail($sformatf("response %08h to a read with the error flag carries data", frame));

      // RESPONSE TIME
      delay = frame_cycle - frame_sample_cycle;
      if (access_write && access_address == REG_STATUS_CMD && access_data == 8'd4) expected_delay = -1;
      else if (access_write && access_address == REG_STATUS_CMD && !frame[1]) expected_delay = STATUS_RESPONSE;
      else expected_delay = REGISTER_RESPONSE;
      if (resets == core_resets + ring_resets && expected_delay >= 0 && delay != expected_delay) begin
        fail($sformatf("response to register %02h after %0d ring cycles, expected %0d", access_address, delay, expected_delay));
      end

      access_read_data = frame[15:8];
      access_error = frame[1];
      access_request = 1'b0;
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] read_data, output bit error);
    access_write = write;
    access_address = address;
    access_data = data;
    access_request = 1'b1;
    wait (!access_request);
    read_data = access_read_data;
    error = access_error;
  endtask

  task automatic check_response(input logic [31:0] frame, input logic [7:0] address);
    if (frame[31:24] != header_of(KIND_RESPONSE, 0)) fail($sformatf("ring frame %08h is not a response with hop count 0", frame));
    if (frame[23:16] != address) fail($sformatf("response %08h carries the wrong address, expected %02h", frame, address));
    if (frame[7:0] !== 8'h01 && frame[7:0] !== 8'h03) fail($sformatf("response %08h for register %02h is not marked done", frame, address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] unused;
    bit error;
    if (address == REG_CTRL && data[0]) begin
      ready_quiet = 1'b0;
      enable_forbid = 1'b0;
    end
    if (address == REG_CTRL && !data[0]) begin
      ctrl_off_pending = 1'b1;
      enable_off_count++;
    end
    ring_access(1'b1, address, data, unused, error);
    ctrl_off_pending = 1'b0;
    if (error) fail($sformatf("write of %02h to register %02h carried the error flag", data, address));
    if (address == REG_CTRL) begin
      enable_set = data[0];
      refuse_set = data[1];
      if (!data[0]) begin
        enable_forbid = 1'b1;
        enable_off_cycle = core_cycle;
        repeat (4) @(posedge core_clk);
        ready_quiet = 1'b1;
      end
    end
    if (address == REG_STAGGER) current_stagger = int'(data[2:0]) + 1;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [7:0] data);
    bit error;
    ring_access(1'b0, address, 8'h00, data, error);
    if (error) fail($sformatf("read of register %02h carried the error flag", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [7:0] expected, input string what = "");
    logic [7:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("register %02h%s reads %02h, expected %02h", address, what, data, expected));
  endtask

  task automatic reg_write_refused(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] unused;
    bit error;
    ring_access(1'b1, address, data, unused, error);
    if (!error) fail($sformatf("write of %02h to register %02h was not refused", data, address));
  endtask

  task automatic reg_read_refused(input logic [7:0] address);
    logic [7:0] data;
    bit error;
    ring_access(1'b0, address, 8'h00, data, error);
    if (!error) fail($sformatf("read of register %02h carried no error flag", address));
    if (data !== 8'h00) fail($sformatf("refused read of register %02h returned %02h", address, data));
  endtask

  // Polls STATE until the engine reports idle.
  task automatic wait_idle();
    logic [7:0] state;
    for (int count = 0; count < 40; count++) begin
      reg_read(REG_STATE, state);
      if (state[0]) return;
    end
    fail("the engine never reported IDLE");
  endtask

  // STATUS MAP
  task automatic load_status();
    int cached_row;
    int cached_position;
    int cached_low;
    int cached_high;
    logic [31:0] command;
    logic [7:0] data;
    cached_row = -1;
    cached_position = -1;
    cached_low = -1;
    cached_high = -1;
    for (int index = 0; index < command_count; index++) begin
      command = setup_words[8 + index];
      if (command[31:28] == 4'd1 || command[31:28] == 4'd3 || command[31:28] == 4'd2) begin
        if (cached_row != int'(command[27:22])) reg_write(REG_STATUS_ROW, 8'(command[27:22]));
        cached_row = int'(command[27:22]);
      end
      if (command[31:28] == 4'd1 || command[31:28] == 4'd2) begin
        if (cached_position != int'(command[21:16])) reg_write(REG_STATUS_POS, 8'(command[21:16]));
        cached_position = int'(command[21:16]);
      end
      if (command[31:28] == 4'd2) begin
        reg_write(REG_STATUS_CMD, 8'd2);
        reg_expect(REG_STATUS_LO, command[7:0], " after a status read");
        reg_expect(REG_STATUS_HI, command[15:8], " after a status read");
        cached_low = int'(command[7:0]);
        cached_high = int'(command[15:8]);
      end else begin
        if (cached_low != int'(command[7:0])) reg_write(REG_STATUS_LO, command[7:0]);
        if (cached_high != int'(command[15:8])) reg_write(REG_STATUS_HI, command[15:8]);
        cached_low = int'(command[7:0]);
        cached_high = int'(command[15:8]);
        reg_write(REG_STATUS_CMD, 8'(command[31:28]));
      end
    end
  endtask

  // COUNTERS
  task automatic read_counter(input logic [7:0] address, input int bytes, output logic [31:0] value);
    logic [7:0] data;
    value = '0;
    for (int index = 0; index < bytes; index++) begin
      reg_read(address + 8'(index), data);
      value[8*index +: 8] = data;
    end
  endtask

  // Shadow values as of the last SNAPSHOT
  int shadow_edge_loss;
  int shadow_dropped [4];
  int shadow_discards;

  task automatic check_counters(input int discards, input logic [7:0] error_expected, input bit snapshot = 1'b1);
    logic [31:0] value;
    if (snapshot) begin
      reg_write(REG_SNAPSHOT, 8'h00);
      shadow_edge_loss = expected_edge_loss;
      for (int lane = 0; lane < 4; lane++) shadow_dropped[lane] = expected_dropped[lane];
      shadow_discards = discards;
    end
    read_counter(REG_DISCARD, 2, value);
    if (value[15:0] != 16'(shadow_discards)) fail($sformatf("DISCARD reads %0d, expected %0d", value[15:0], shadow_discards));
    read_counter(REG_EDGE_LOSS, 4, value);
    if (value != shadow_edge_loss) fail($sformatf("EDGE_LOSS reads %0d, expected %0d", $signed(value), shadow_edge_loss));
    read_counter(REG_CLAMPS, 2, value);
    if (value[15:0] != 16'd0) fail($sformatf("CLAMPS reads %0d, expected 0", value[15:0]));
    for (int lane = 0; lane < 4; lane++) begin
      read_counter(REG_DROPPED + 8'(4 * lane), 4, value);
      if (value != shadow_dropped[lane]) begin
        fail($sformatf("DROPPED of lane %0d reads %0d, expected %0d", lane, $signed(value), shadow_dropped[lane]));
      end
    end
    reg_expect(REG_ERROR, error_expected);
    $display("counters after %0d windows: edge loss %0d, dropped %0d %0d %0d %0d, discards %0d", windows_done,
             shadow_edge_loss, shadow_dropped[0], shadow_dropped[1], shadow_dropped[2], shadow_dropped[3], shadow_discards);
  endtask

  // RESETS
  task automatic core_reset_pulse(input int cycles);
    core_resets++;
    core_reset_active = 1'b1;
    source_abort = 1'b1;
    #0.2;
    core_rst_n = 1'b0;
    for (int count = 0; count < cycles; count++) begin
      @(posedge core_clk);
      if (count == 5) ready_quiet = 1'b1;
    end
    #0.2;
    core_rst_n = 1'b1;
    core_reset_active = 1'b0;
    enable_set = 1'b0;
    refuse_set = 1'b0;
    enable_forbid = 1'b0;
    current_stagger = 1;
    monitor_restart();
  endtask

  task automatic ring_reset_pulse(input int cycles);
    ring_resets++;
    ring_reset_active = 1'b1;
    #0.3;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #0.3;
    ring_rst_n = 1'b1;
    // The ring reset ends when its release has passed the synchronizer and the
    // two registers after it, 4 ring_clk edges after the pin rises.
    repeat (RING_RELEASE_EDGES) @(posedge ring_clk);
    ring_reset_active = 1'b0;
    out_frames.delete();
    out_cycles.delete();
  endtask

  // Both resets from power-up; core and ring released after their own minimum.
  task automatic power_up();
    fork
      core_reset_pulse(CORE_RESET_CYCLES + 4);
      ring_reset_pulse(RING_RESET_CYCLES + 2);
    join
    monitor_on = 1'b1;
    ring_monitor_on = 1'b1;
    repeat (power_up_wait) @(posedge ring_clk);
  endtask

  // S is back to 1 after a core reset
  task automatic configure();
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_STAGGER, 8'(stagger - 1));
    reg_expect(REG_STAGGER, 8'(stagger - 1));
  endtask

  task automatic start_up();
    power_up();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATE, STATE_IDLE, " (STATE after reset)");
    load_status();
    configure();
  endtask

  // TRAFFIC
  task automatic start_cyclic(input int tiles, input int gap);
    source_script = 1'b0;
    source_slot = -1;
    tiles_left = tiles;
    source_gap = gap;
    source_run = 1'b1;
  endtask

  // Tiles of one slot
  task automatic start_slot(input int slot, input int tiles, input int gap);
    source_script = 1'b0;
    source_slot = slot;
    tiles_left = tiles;
    source_gap = gap;
    source_run = 1'b1;
  endtask

  // The tile in progress still completes.
  task automatic stop_source();
    tiles_left = 0;
  endtask

  // Waits until every complete tile has been exposed.
  task automatic wait_exposed(input int limit_cycles);
    longint start;
    start = core_cycle;
    forever begin
      @(posedge core_clk);
      if (!tile_loaded && image_queue.size() == 0 && !window_open && (!source_run || (!source_script && tiles_left == 0)
          || source_hold || (source_script && script_next >= script_count))) break;
      if (core_cycle - start > limit_cycles) fail("traffic did not drain");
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

  task automatic wait_window_start(input int limit_cycles);
    int started;
    longint start;
    started = windows_started;
    start = core_cycle;
    while (windows_started == started) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) fail("no window started");
    end
  endtask

  // SPILL ACCEPTANCE CONTROL
  // The case's spill acceptance windows, in order, each from one tile of its slot. A window
  // whose setting starts other than the register holds takes a CTRL write between the
  // windows; a window with a change takes a CTRL write that lands at the named row. The tile
  // of such a window is held at its last beat, which is released at the core cycle that
  // starts the window where the write lands (the status sweep's alignment, REQUEST_RING_EDGE
  // and ACCESS_ALIGN, with REFUSE_ROW_OFFSET). Every row is compared with the model, and the
  // counters after the last window.
  task automatic find_refused_slot(output int slot);
    for (int window = 0; window < refusal_count; window++) begin
      if (refusal_initial[window] && refusal_row[window] == NO_CHANGE) begin
        slot = image_count + window;
        return;
      end
    end
    fail($sformatf("case %s has no window refused throughout", case_name));
  endtask

  // Writes CTRL (ENABLE set, REFUSE_SPILL as given) so that the access is executed
  // REFUSE_ROW_OFFSET + row core cycles after the start of the held tile's window, and
  // releases the held beat for that. The frame leaves at the first ring edge for which the
  // release still lies ahead and the window starts after the one before it ends.
  task automatic refusal_write_at(input bit refuse, input int row);
    realtime period;
    realtime now_time;
    realtime previous_end_time;
    realtime drive_edge;
    realtime request_edge;
    realtime core_edge;
    realtime release_time;
    realtime start_time;
    int offset;
    int started;
    logic [7:0] unused;
    bit error;
    period = (core_low_ps + core_high_ps) / 1000.0;
    offset = -(row + REFUSE_ROW_OFFSET);
    while (image_queue.size() != 0) @(posedge core_clk);
    @(posedge ring_clk);
    #0.5;
    now_time = $realtime;
    previous_end_time = window_open ? window_start_time + period * (WINDOW_ROWS - 1) : 0.0;
    for (int edge_index = 1; ; edge_index++) begin
      drive_edge = ring_edge_time + 10.0 * edge_index;
      request_edge = drive_edge + REQUEST_RING_EDGE * 10.0;
      core_edge = core_edge_time + period * (1.0 + $floor((request_edge - core_edge_time) / period));
      release_time = core_edge + period * (offset + ACCESS_ALIGN) + 0.1;
      // the first row follows the release by the beat's offer, its take and START_LATENCY
      start_time = release_time - 0.1 + period * (2 + START_LATENCY);
      if (core_edge - request_edge > 0.02 && core_edge - request_edge < period - 0.02 && release_time > now_time + 0.2
          && drive_edge - 2.0 > now_time && start_time > previous_end_time + 3.0 * period) break;
      if (edge_index > 100) fail("no ring edge for a CTRL write at a window row");
    end
    started = windows_started;
    fork
      begin
        #(release_time - $realtime);
        hold_beat = -1;
      end
      begin
        #(drive_edge - 2.0 - $realtime);
        ring_access(1'b1, REG_CTRL, {6'd0, refuse, 1'b1}, unused, error);
      end
    join
    if (error) fail("a CTRL write in mid-traffic carried the error flag");
    enable_set = 1'b1;
    refuse_set = refuse;
    for (int count = 0; windows_started == started; count++) begin
      if (count > 4000) fail($sformatf("the window of a CTRL write at row %0d did not start", row));
      @(posedge core_clk);
    end
    if (window_start_time < start_time - 0.5 * period || window_start_time > start_time + 0.5 * period) begin
      fail($sformatf("the window of a CTRL write at row %0d started at %0.3f ns, planned %0.3f ns", row, window_start_time, start_time));
    end
  endtask

  task automatic refusal_windows(input int gap);
    int slot;
    bit held;
    for (int window = 0; window < refusal_count; window++) begin
      slot = image_count + window;
      while (tile_loaded || tiles_left != 0) @(posedge core_clk);
      held = refusal_initial[window] != refuse_set || refusal_row[window] != NO_CHANGE;
      if (held) hold_beat = TILE_BEATS - 1;
      start_slot(slot, 1, gap);
      if (!held) continue;
      while (!(tile_loaded && tile_beat == TILE_BEATS - 1 && !raster_valid)) @(posedge core_clk);
      if (refusal_initial[window] != refuse_set) begin
        // every row before has passed the share stages, and none of this window has
        while (image_queue.size() != 0 || window_open) @(posedge core_clk);
        reg_write(REG_CTRL, {6'd0, refusal_initial[window], 1'b1});
      end
      if (refusal_row[window] == NO_CHANGE) begin
        hold_beat = -1;
      end else begin
        source_gap = 0;
        refusal_write_at(refusal_value[window], refusal_row[window]);
      end
      while (tile_loaded) @(posedge core_clk);
      source_gap = gap;
    end
    wait_exposed(4000 * refusal_count + 2000);
    if (refuse_set) reg_write(REG_CTRL, 8'h01);
  endtask

  // RUN: WORKLOAD, STAGGER AND STALLS
  task automatic run_traffic(input int tiles, input int gap, input bit figure, input bit shadow_check = 1'b0);
    int windows;
    start_up();
    start_cyclic(tiles, gap);
    reg_write(REG_CTRL, 8'h01);
    wait_exposed(tiles * 2000 + 2000);
    if (windows_done != tiles) fail($sformatf("%0d windows exposed, expected %0d", windows_done, tiles));
    check_counters(0, 8'h00);
    reg_expect(REG_STATE, 8'h00, " (STATE with ENABLE set and no tile)");

    // SHADOWS HOLD UNTIL THE NEXT SNAPSHOT
    if (shadow_check) begin
      start_cyclic(2, gap);
      wait_exposed(6000);
      check_counters(0, 8'h00, 1'b0);
      check_counters(0, 8'h00);
    end

    // SPILL ACCEPTANCE IN MID-TRAFFIC
    // Not in the figure's run, whose rows must follow each other without a gap.
    if (!figure && refusal_count > 0) begin
      windows = windows_done;
      refusal_windows(gap);
      if (windows_done != windows + refusal_count) fail($sformatf("%0d spill acceptance windows exposed, expected %0d",
                                                                  windows_done - windows, refusal_count));
      reg_expect(REG_CTRL, 8'h01, " (CTRL after the spill acceptance windows)");
      check_counters(0, 8'h00);
    end

    if (figure) begin
      $display("FIGURE ontimes_per_cycle %0.3f", 64.0 * rows_seen / real'(last_row_cycle - first_row_cycle + 1));
      $display("FIGURE traffic_start_ns %0.1f", first_row_time);
      $display("FIGURE traffic_end_ns %0.1f", last_row_time);
    end
  endtask

  // RUN: TAGS
  task automatic run_tags();
    logic [63:0] entry;
    start_up();
    script_count = int'(script_words[0]);
    script_next = 0;
    hold_entry = -1;
    source_script = 1'b1;
    source_gap = 0;
    source_run = 1'b1;
    reg_write(REG_CTRL, 8'h01);
    while (script_next < script_count || tile_loaded || source_hold) begin
      @(posedge core_clk);
      if (!source_hold) continue;
      entry = script_words[hold_entry + 1];
      if (entry[40] && hold_entry == script_next) begin
        wait_exposed(4000);
        core_reset_pulse(CORE_RESET_CYCLES);
        configure();
        reg_expect(REG_CTRL, 8'h00, " (CTRL after reset)");
        reg_expect(REG_ERROR, 8'h00, " (ERROR after reset)");
        source_hold = 1'b0;
        reg_write(REG_CTRL, 8'h01);
      end else begin
        wait_exposed(4000);
        check_counters(int'(entry[63:48]), entry[42] ? ERROR_TAG : 8'h00);
        if (entry[42]) begin
          reg_write(REG_ERROR, ERROR_TAG);
          reg_expect(REG_ERROR, 8'h00, " (ERROR after clearing TAG)");
        end
        source_hold = 1'b0;
      end
    end

    // DISCARD SATURATES
    junk_left = 65540;
    while (junk_left > 0) @(posedge core_clk);
    repeat (10) @(posedge core_clk);
    check_counters(16'hFFFF, ERROR_TAG);
  endtask


  // RUN: RING
  task automatic expect_forward(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data,
                                input logic [7:0] status, input logic [7:0] header_out);
    bit received;
    logic [31:0] frame;
    longint delay;
    if (out_frames.size() != 0) fail("unexpected ring frame before a forwarding test");
    ring_send(header, address, data, status);
    wait (out_frames.size() != 0 || ring_cycle > frame_sample_cycle + 40);
    if (out_frames.size() == 0) fail($sformatf("frame with header %02h was not forwarded", header));
    delay = out_cycles[0] - frame_sample_cycle;
    ring_wait_frame(1, received, frame);
    if (frame !== {header_out, address, data, status}) begin
      fail($sformatf("forwarded frame %08h, expected %08h", frame, {header_out, address, data, status}));
    end
    if (delay != FORWARD_DELAY) fail($sformatf("frame forwarded after %0d ring cycles, expected %0d", delay, FORWARD_DELAY));
    repeat (8) @(posedge ring_clk);
    if (out_frames.size() != 0) fail("a forwarded frame came out twice");
  endtask

  task automatic expect_silence(input int cycles, input string what);
    repeat (cycles) @(posedge ring_clk);
    if (out_frames.size() != 0) fail($sformatf("ring frame %08h after %s", out_frames[0], what));
  endtask

  task automatic register_checks();
    // PLAIN REGISTERS
    reg_expect(REG_ID, ID_VALUE);
    reg_write_refused(REG_ID, 8'h12);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 8'h00);
    reg_expect(REG_ERROR, 8'h00);

    // CTRL: ENABLE [0] and REFUSE_SPILL [1], read back alone and together; no other bit is kept
    reg_write(REG_CTRL, 8'h02);
    reg_expect(REG_CTRL, 8'h02, " (REFUSE_SPILL alone)");
    reg_write(REG_CTRL, 8'hFE);
    reg_expect(REG_CTRL, 8'h02, " (CTRL keeps 2 bits)");
    reg_write(REG_CTRL, 8'h03);
    reg_expect(REG_CTRL, 8'h03, " (ENABLE and REFUSE_SPILL)");
    reg_write(REG_CTRL, 8'h01);
    reg_expect(REG_CTRL, 8'h01, " (ENABLE alone)");
    reg_write(REG_CTRL, 8'hFD);
    reg_expect(REG_CTRL, 8'h01, " (CTRL keeps 2 bits)");
    reg_write(REG_CTRL, 8'hFC);
    reg_expect(REG_CTRL, 8'h00, " (CTRL keeps 2 bits)");
    reg_write(REG_STAGGER, 8'h05);
    reg_expect(REG_STAGGER, 8'h05);
    reg_write(REG_STAGGER, 8'hFF);
    reg_expect(REG_STAGGER, 8'h07, " (STAGGER keeps 3 bits)");
    reg_write(REG_STAGGER, 8'h0A);
    reg_expect(REG_STAGGER, 8'h02, " (STAGGER keeps 3 bits)");
    reg_write(REG_STATUS_ROW, 8'hFF);
    reg_expect(REG_STATUS_ROW, 8'h3F);
    reg_write(REG_STATUS_ROW, 8'h15);
    reg_expect(REG_STATUS_ROW, 8'h15);
    reg_write(REG_STATUS_POS, 8'hC7);
    reg_expect(REG_STATUS_POS, 8'h07);
    reg_write(REG_STATUS_LO, 8'hA5);
    reg_expect(REG_STATUS_LO, 8'hA5);
    reg_write(REG_STATUS_HI, 8'h5A);
    reg_expect(REG_STATUS_HI, 8'h5A);
    reg_expect(REG_STATE, STATE_IDLE);

    // UNUSED ADDRESSES
    foreach (unused_addresses[index]) begin
      reg_read_refused(unused_addresses[index]);
      reg_write_refused(unused_addresses[index], 8'hFF);
    end
    reg_expect(REG_STAGGER, 8'h02, " after writes to unused addresses");
    reg_expect(REG_CTRL, 8'h00, " after writes to unused addresses");

    // READ-ONLY AND WRITE-ONLY
    foreach (read_only_addresses[index]) reg_write_refused(read_only_addresses[index], 8'h5C);
    reg_read_refused(REG_SNAPSHOT);
    reg_read_refused(REG_STATUS_CMD);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATE, STATE_IDLE);
    reg_expect(REG_ERROR, 8'h00, " after writes to read-only registers");

    // BAD STATUS COMMANDS
    reg_write(REG_STATUS_ROW, 8'd11);
    reg_write(REG_STATUS_POS, 8'd30);
    reg_write(REG_STATUS_LO, 8'h33);
    reg_write(REG_STATUS_HI, 8'h44);
    foreach (bad_commands[index]) reg_write_refused(REG_STATUS_CMD, bad_commands[index]);
    reg_expect(REG_ERROR, ERROR_REFUSED, " after bad status commands");
    reg_write(REG_ERROR, 8'h00);
    reg_expect(REG_ERROR, ERROR_REFUSED, " after writing 0 to ERROR");
    reg_write(REG_ERROR, ERROR_TAG | ERROR_CLAMP);
    reg_expect(REG_ERROR, ERROR_REFUSED, " after clearing other bits");
    reg_write(REG_ERROR, ERROR_REFUSED);
    reg_expect(REG_ERROR, 8'h00, " after clearing REFUSED");
    reg_write(REG_STATUS_CMD, 8'd2);
    reg_expect(REG_STATUS_LO, status_low_at(11, 30), " (entry untouched by bad commands)");
    reg_expect(REG_STATUS_HI, status_high_at(11, 30), " (entry untouched by bad commands)");
    reg_write(REG_STAGGER, 8'(stagger - 1));
  endtask

  task automatic forwarding_checks();
    logic [7:0] data;
    bit received;
    logic [31:0] frame;

    // FORWARDED FRAMES
    expect_forward(header_of(KIND_WRITE, 1), REG_CTRL, 8'h01, 8'h00, header_of(KIND_WRITE, 0));
    expect_forward(header_of(KIND_READ, 63), REG_ID, 8'h00, 8'h00, header_of(KIND_READ, 62));
    expect_forward(header_of(KIND_RESPONSE, 0), 8'h33, 8'h44, 8'h01, header_of(KIND_RESPONSE, 0));
    expect_forward(header_of(KIND_RESPONSE, 9), 8'h01, 8'h00, 8'h03, header_of(KIND_RESPONSE, 9));
    expect_forward(header_of(KIND_RESERVED, 0), 8'h01, 8'h01, 8'h00, header_of(KIND_RESERVED, 0));
    expect_forward(header_of(KIND_RESERVED, 7), 8'h02, 8'h07, 8'h00, header_of(KIND_RESERVED, 7));
    reg_expect(REG_CTRL, 8'h00, " after forwarded writes");

    // FRAMES CUT SHORT
    ring_send(header_of(KIND_WRITE, 0), REG_STAGGER, 8'h06, 8'h00, 3);
    expect_silence(30, "a frame of 3 bytes");
    ring_send(header_of(KIND_WRITE, 0), REG_STAGGER, 8'h06, 8'h00, 2);
    expect_silence(30, "a frame of 2 bytes");
    ring_send(header_of(KIND_WRITE, 1), REG_STAGGER, 8'h06, 8'h00, 1);
    expect_silence(30, "a frame of 1 byte");
    reg_expect(REG_STAGGER, 8'(stagger - 1), " after frames cut short");

    // REQUEST WHILE ONE IS OPEN
    reg_write(REG_STATUS_LO, 8'h00);
    ring_send(header_of(KIND_WRITE, 0), REG_STATUS_LO, 8'h11, 8'h00);
    ring_send(header_of(KIND_WRITE, 0), REG_STATUS_LO, 8'h22, 8'h00);
    ring_wait_frame(RESPONSE_CYCLES, received, frame);
    if (!received) fail("no response to the first of two requests");
    check_response(frame, REG_STATUS_LO);
    if (frame[1]) fail("the first of two requests carried the error flag");
    expect_silence(60, "the second of two requests");
    reg_expect(REG_STATUS_LO, 8'h11, " (the second request must be dropped)");

    // SECOND REQUEST AT EVERY DELAY
    // A request that meets an open access is dropped whole; one that comes later is done once.
    for (int delay = 0; delay < 18; delay++) begin
      int responses_first;
      int responses_second;
      reg_write(REG_STATUS_HI, 8'h00);
      ring_send(header_of(KIND_WRITE, 0), REG_STATUS_LO, 8'h10 + 8'(delay), 8'h00);
      repeat (delay) @(posedge ring_clk);
      ring_send(header_of(KIND_WRITE, 0), REG_STATUS_HI, 8'h80 + 8'(delay), 8'h00);
      responses_first = 0;
      responses_second = 0;
      forever begin
        ring_wait_frame(RESPONSE_CYCLES, received, frame);
        if (!received) break;
        if (frame[31:30] != KIND_RESPONSE || frame[0] !== 1'b1 || frame[1]) fail($sformatf("frame %08h for two requests", frame));
        if (frame[23:16] == REG_STATUS_LO && responses_second == 0) responses_first++;
        else if (frame[23:16] == REG_STATUS_HI) responses_second++;
        else fail($sformatf("response %08h out of order", frame));
      end
      if (responses_first != 1 || responses_second > 1) begin
        fail($sformatf("%0d and %0d responses to two requests %0d cycles apart", responses_first, responses_second, delay));
      end
      reg_expect(REG_STATUS_LO, 8'h10 + 8'(delay), " (first of two requests)");
      reg_expect(REG_STATUS_HI, responses_second == 1 ? 8'h80 + 8'(delay) : 8'h00, " (second of two requests)");
    end

    // RESPONSE BEHIND FORWARDED TRAFFIC
    ring_send(header_of(KIND_READ, 0), REG_ID, 8'h00, 8'h00);
    for (int index = 0; index < 5; index++) ring_send(header_of(KIND_WRITE, 2), 8'h40 + 8'(index), 8'h00, 8'h00);
    begin
      int forwarded;
      int responses;
      forwarded = 0;
      responses = 0;
      for (int index = 0; index < 6; index++) begin
        ring_wait_frame(RESPONSE_CYCLES, received, frame);
        if (!received) fail("frames missing after a response met forwarded traffic");
        if (frame[31:30] == KIND_RESPONSE) begin
          check_response(frame, REG_ID);
          if (frame[15:8] != ID_VALUE || frame[1]) fail($sformatf("response %08h behind forwarded traffic", frame));
          responses++;
        end else begin
          if (frame != {header_of(KIND_WRITE, 1), 8'h40 + 8'(forwarded), 8'h00, 8'h00}) begin
            fail($sformatf("forwarded frame %08h out of order or changed", frame));
          end
          forwarded++;
        end
      end
      if (responses != 1) fail($sformatf("%0d responses behind forwarded traffic", responses));
    end
    expect_silence(40, "forwarded traffic");
  endtask

  task automatic running_checks();
    logic [7:0] state;
    start_cyclic(-1, 0);
    reg_write(REG_CTRL, 8'h01);
    wait_window_row(8, 4000);
    reg_read(REG_STATE, state);
    if (state !== STATE_WINDOW) fail($sformatf("STATE reads %02h during a window, expected %02h", state, STATE_WINDOW));

    // REFUSED WHILE RUNNING
    reg_write_refused(REG_STAGGER, 8'(stagger % 8));
    reg_expect(REG_ERROR, ERROR_REFUSED, " after a refused STAGGER write");
    reg_expect(REG_STAGGER, 8'(stagger - 1), " after a refused write");
    reg_write(REG_ERROR, ERROR_REFUSED);
    reg_write(REG_STATUS_ROW, 8'd63);
    reg_write(REG_STATUS_POS, 8'(probe_position));
    reg_write(REG_STATUS_LO, probe_replacement[7:0]);
    reg_write(REG_STATUS_HI, probe_replacement[15:8]);
    reg_write_refused(REG_STATUS_CMD, 8'd1);
    reg_write_refused(REG_STATUS_CMD, 8'd3);
    reg_write_refused(REG_STATUS_CMD, 8'd4);
    reg_write_refused(REG_STATUS_CMD, 8'd2);
    reg_expect(REG_STATUS_LO, probe_replacement[7:0], " after a refused status read");
    reg_expect(REG_ERROR, ERROR_REFUSED, " after refused status commands");
    reg_write(REG_ERROR, ERROR_REFUSED);
    reg_expect(REG_ERROR, 8'h00);
    reg_expect(REG_CTRL, 8'h01);

    // ENABLE CLEARED MID-WINDOW
    wait_window_start(4000);
    wait_window_row(60, 4000);
    reg_write(REG_CTRL, 8'h00);
    wait_idle();
    if (window_open) fail("IDLE reported during a window");
    repeat (600) @(posedge core_clk);
    reg_expect(REG_STATE, STATE_IDLE, " (STATE after ENABLE was cleared)");
    reg_write(REG_CTRL, 8'h01);
    wait_window_start(4000);
  endtask

  // Each experiment clears ENABLE during a window and then writes a status entry that the
  // window's last row reads. With late_enable set, ENABLE falls later each time and the write
  // follows at once; otherwise ENABLE falls early and the write comes later each time.
  task automatic status_sweep(input int experiments, input int first_offset, input int step, input bit late_enable);
    int refused;
    int accepted;
    longint start;
    logic [7:0] unused;
    bit error;
    refused = 0;
    accepted = 0;
    for (int index = 0; index < experiments; index++) begin
      if (!enable_set) reg_write(REG_CTRL, 8'h01);
      wait_window_start(4000);
      start = window_start_cycle;
      if (late_enable) begin
        while (core_cycle < start + first_offset + index * step) @(posedge core_clk);
        reg_write(REG_CTRL, 8'h00);
        repeat (index % 3) @(posedge ring_clk);
      end else begin
        wait_window_row(10, 4000);
        reg_write(REG_CTRL, 8'h00);
        while (core_cycle < start + first_offset + index * step) @(posedge core_clk);
      end
      ring_access(1'b1, REG_STATUS_CMD, 8'd1, unused, error);
      wait_idle();
      if (window_open) fail("IDLE reported during a window");
      if (error) begin
        refused++;
        reg_expect(REG_ERROR, ERROR_REFUSED, " after a refused status write");
        reg_write(REG_ERROR, ERROR_REFUSED);
      end else begin
        accepted++;
        reg_expect(REG_ERROR, 8'h00, " after a status write");
        reg_write(REG_STATUS_LO, probe_original[7:0]);
        reg_write(REG_STATUS_HI, probe_original[15:8]);
        reg_write(REG_STATUS_CMD, 8'd1);
        reg_write(REG_STATUS_LO, probe_replacement[7:0]);
        reg_write(REG_STATUS_HI, probe_replacement[15:8]);
      end
    end
    $display("status sweep: %0d refused, %0d done while idle", refused, accepted);
    if (refused == 0 || accepted == 0) fail("the status sweep did not cross the end of the window");
  endtask

  task automatic run_ring();
    start_up();
    register_checks();
    forwarding_checks();
    running_checks();
    status_sweep(28, 40, 6, 1'b1);
    status_sweep(sweep_count, 150, sweep_step, 1'b0);
    stop_source();
    reg_write(REG_CTRL, 8'h01);
    wait_exposed(4000);
    check_counters(0, 8'h00);
    enabled_status_checks();
  endtask

  // STATUS COMMANDS WITH ENABLE SET (RING RUN)
  // With ENABLE set the engine is never idle, even when the source pauses and the
  // pipelines drain, so every status command is refused: nothing is written, the
  // response carries the error flag and ERROR.REFUSED is set. Each attempt lets the
  // engine drain with ENABLE set, holds the next tile at one beat, sends a status
  // command and releases the beat so that the beat's write (beat 0) or the window start
  // (beat 255) comes a given number of core cycles after the command reaches the
  // registers, one attempt for each offset of a sweep. The commands write the probe
  // entry, fill its row, fill every row, or read the entry, in turn. Every window is
  // compared with the model, so a command that wrote the status RAM shows.
  task automatic status_meets_tile(input int beat, input int first_offset, input int offsets);
    logic [7:0] commands [4];
    logic [7:0] unused;
    bit error;
    commands = '{8'd1, 8'd3, 8'd4, 8'd2};
    for (int offset = first_offset; offset < first_offset + offsets; offset++) begin
      int command;
      command = commands[(offset - first_offset) % 4];
      wait_exposed(4000);
      reg_expect(REG_STATE, 8'h00, " (ENABLE set and the pipelines drained)");
      hold_beat = beat;
      start_cyclic(1, 0);
      while (!(tile_loaded && tile_beat == beat && !raster_valid)) @(posedge core_clk);
      frame_started = 1'b0;
      fork
        ring_access(1'b1, REG_STATUS_CMD, 8'(command), unused, error);
        begin
          realtime period;
          realtime request_edge;
          realtime core_edge;
          wait (frame_started);
          period = (core_low_ps + core_high_ps) / 1000.0;
          request_edge = ring_edge_time + REQUEST_RING_EDGE * 10.0;
          core_edge = core_edge_time + period * (1.0 + $floor((request_edge - core_edge_time) / period));
          if (core_edge + period * (offset + ACCESS_ALIGN) <= $realtime) fail($sformatf("offset %0d lies before the frame", offset));
          #(core_edge + period * (offset + ACCESS_ALIGN) + 0.1 - $realtime);
          hold_beat = -1;
        end
      join
      if (!error) begin
        fail($sformatf("status command %0d with ENABLE set was not refused (beat %0d, offset %0d)", command, beat, offset));
      end
      reg_expect(REG_ERROR, ERROR_REFUSED, " after a status command with ENABLE set");
      reg_write(REG_ERROR, ERROR_REFUSED);
    end
  endtask

  // CORE RESET IN A WINDOW (CORE RESET RUN)
  // A core reset in a window of tile parity 1 (an odd number of windows since the last
  // core reset), while X reads the corner turn and the next tile is written. The engine
  // is then idle: STATE reads IDLE in the first access, STAGGER and a status read are
  // taken, a status read is refused once ENABLE is set, and the next tiles, from tile
  // parity 0, are compared with the model. With refused set, the traffic before the reset
  // runs with REFUSE_SPILL set (the case's window refused throughout, compared with the
  // model); the reset clears the bit, so CTRL reads 0 and the tiles after it accept shares.
  task automatic reset_in_window(input int row, input bit refused = 1'b0);
    int slot;
    if (refused) begin
      find_refused_slot(slot);
      wait_exposed(4000);
      reg_write(REG_CTRL, 8'h03);
      start_slot(slot, -1, 0);
    end else begin
      start_cyclic(-1, 0);
      if (!enable_set) reg_write(REG_CTRL, 8'h01);
    end
    while (!(window_open && windows_done % 2 == 1 && window_row >= row)) @(posedge core_clk);
    stop_source();
    core_reset_pulse(CORE_RESET_CYCLES);
    send_immediate = 1'b1;
    reg_expect(REG_STATE, STATE_IDLE, $sformatf(" (first access after a core reset at window row %0d)", row));
    reg_expect(REG_CTRL, 8'h00, " (CTRL after a core reset)");
    reg_expect(REG_ERROR, 8'h00, " (ERROR after a core reset)");
    configure();
    reg_write(REG_STATUS_ROW, 8'd63);
    reg_write(REG_STATUS_POS, 8'(probe_position));
    reg_write(REG_STATUS_CMD, 8'd2);
    reg_expect(REG_STATUS_LO, probe_original[7:0], " (status read after a core reset)");
    reg_expect(REG_STATUS_HI, probe_original[15:8], " (status read after a core reset)");
    reg_write(REG_CTRL, 8'h01);
    reg_write_refused(REG_STATUS_CMD, 8'd2);
    reg_expect(REG_ERROR, ERROR_REFUSED, " after a status read with ENABLE set");
    reg_write(REG_ERROR, ERROR_REFUSED);
    start_cyclic(3, 0);
    wait_exposed(6000);
    if (windows_done != 3) fail($sformatf("%0d windows after a core reset, expected 3", windows_done));
    check_counters(0, 8'h00);
  endtask

  // The sweeps, then the status RAM read back once the engine is idle.
  task automatic enabled_status_checks();
    logic [15:0] entry;
    reg_write(REG_STATUS_ROW, 8'd63);
    reg_write(REG_STATUS_POS, 8'(probe_position));
    reg_write(REG_STATUS_LO, probe_replacement[7:0]);
    reg_write(REG_STATUS_HI, probe_replacement[15:8]);
    if (!enable_set) reg_write(REG_CTRL, 8'h01);
    status_meets_tile(0, ENABLED_FIRST_OFFSET, ENABLED_OFFSETS);
    status_meets_tile(TILE_BEATS - 1, ENABLED_FIRST_OFFSET, ENABLED_OFFSETS);
    wait_exposed(4000);
    reg_expect(REG_STATUS_LO, probe_replacement[7:0], " after refused status reads");
    reg_expect(REG_STATUS_HI, probe_replacement[15:8], " after refused status reads");
    check_counters(0, 8'h00);

    // NOTHING WAS WRITTEN
    reg_write(REG_CTRL, 8'h00);
    wait_idle();
    for (int index = 0; index < 3; index++) begin
      int row;
      int position;
      row = index == 2 ? 0 : 63;
      position = index == 0 ? probe_position : (probe_position + 17) % 64;
      reg_write(REG_STATUS_ROW, 8'(row));
      reg_write(REG_STATUS_POS, 8'(position));
      reg_write(REG_STATUS_CMD, 8'd2);
      entry = status_map[row][position];
      reg_expect(REG_STATUS_LO, entry[7:0], $sformatf(" (entry %0d, %0d after refused commands)", row, position));
      reg_expect(REG_STATUS_HI, entry[15:8], $sformatf(" (entry %0d, %0d after refused commands)", row, position));
    end
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset();
    logic [7:0] data;
    bit error;
    bit write;
    start_up();
    start_cyclic(-1, 0);
    for (int index = 0; index < sweep_count; index++) begin
      reg_write(REG_CTRL, 8'h01);
      wait_window_row(20 + (index * 37) % 160, 4000);
      write = index % 2 == 1;
      frame_started = 1'b0;
      fork
        ring_access(write, write ? REG_STATUS_LO : REG_ID, 8'h5A, data, error);
        begin
          wait (frame_started);
          repeat (index * sweep_step) @(posedge core_clk);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      if (!write && !error && data !== ID_VALUE) fail($sformatf("ID read across a core reset returned %02h", data));
      if (write) begin
        reg_read(REG_STATUS_LO, data);
        if (error && data !== 8'h00) fail($sformatf("write refused across a core reset left STATUS_LO at %02h", data));
        if (!error && data !== 8'h00 && data !== 8'h5A) fail($sformatf("STATUS_LO reads %02h after a core reset", data));
      end
      reg_expect(REG_CTRL, 8'h00, " (CTRL after a core reset)");

      // ACCESS RIGHT AFTER THE RESET
      if (index % 4 == 3) begin
        reg_write(REG_CTRL, 8'h01);
        wait_window_row(10 + index % 50, 4000);
        @(posedge ring_clk);
        repeat (index % 10) @(posedge core_clk);
        core_reset_pulse(CORE_RESET_CYCLES);
        send_immediate = 1'b1;
        reg_expect(REG_ID, ID_VALUE, " (first access after a core reset)");
        reg_expect(REG_STATE, STATE_IDLE, " (STATE after a core reset)");
      end
    end
    start_cyclic(3, 0);
    reg_write(REG_CTRL, 8'h01);
    wait_exposed(6000);
    if (windows_done < 3) fail($sformatf("%0d windows after the last core reset, expected at least 3", windows_done));
    check_counters(0, 8'h00);

    // CORE RESET IN A WINDOW
    reset_in_window(40, 1'b1);
    reset_in_window(253);
  endtask

  // RUN: RING RESET
  task automatic run_ring_reset();
    logic [7:0] data;
    logic [7:0] old_value;
    logic [7:0] new_value;
    bit responded;
    bit received;
    logic [31:0] frame;
    int windows_before;
    int slot;
    // The traffic runs with REFUSE_SPILL set throughout (the case's window refused
    // throughout, compared with the model): the ring reset leaves CTRL as it is.
    start_up();
    find_refused_slot(slot);
    start_slot(slot, -1, 0);
    reg_write(REG_CTRL, 8'h03);
    wait_window_row(10, 4000);
    windows_before = windows_done;
    for (int index = 0; index < sweep_count; index++) begin
      old_value = 8'(2 * index + 1);
      new_value = 8'(2 * index + 2);
      reg_write(REG_STATUS_LO, old_value);
      responded = 1'b0;
      frame_started = 1'b0;
      fork
        begin
          ring_send(header_of(KIND_WRITE, 0), REG_STATUS_LO, new_value, 8'h00);
          while (!ring_reset_active && out_frames.size() == 0) @(posedge ring_clk);
          if (out_frames.size() != 0) begin
            ring_wait_frame(1, received, frame);
            check_response(frame, REG_STATUS_LO);
            if (frame[1]) fail("write across a ring reset carried the error flag");
            responded = 1'b1;
          end
        end
        begin
          wait (frame_started);
          repeat (index / 2) @(posedge ring_clk);
          if (index % 2 == 1) #5.0;
          ring_reset_pulse(RING_RESET_CYCLES);
        end
      join
      send_immediate = 1'b1;
      reg_expect(REG_ID, ID_VALUE, " (first access after a ring reset)");
      reg_expect(REG_CTRL, 8'h03, " (CTRL after a ring reset)");
      reg_read(REG_STATUS_LO, data);
      if (responded && data !== new_value) fail($sformatf("STATUS_LO reads %02h after a completed write of %02h", data, new_value));
      if (data !== old_value && data !== new_value) fail($sformatf("STATUS_LO reads %02h after a ring reset, expected %02h or %02h", data, old_value, new_value));
    end
    if (windows_done - windows_before < sweep_count / 4) fail("the core stopped exposing during ring resets");
    stop_source();
    wait_exposed(6000);
    check_counters(0, 8'h00);
  endtask

  // RUN: BOTH RESETS
  // Rounds 0 and 2 meet traffic with REFUSE_SPILL set (the case's window refused
  // throughout); after every reset CTRL reads 0 and the tiles accept shares again.
  task automatic run_resets();
    int slot;
    start_up();
    find_refused_slot(slot);
    start_slot(slot, -1, 0);
    reg_write(REG_CTRL, 8'h03);
    for (int round_index = 0; round_index < 3; round_index++) begin
      wait_window_row(30 + 70 * round_index, 4000);
      frame_started = 1'b0;
      fork
        begin
          ring_send(header_of(KIND_WRITE, 0), REG_STATUS_LO, 8'h77, 8'h00);
          while (!ring_reset_active && out_frames.size() == 0) @(posedge ring_clk);
          out_frames.delete();
          out_cycles.delete();
        end
        begin
          wait (frame_started);
          repeat (2 + 4 * round_index) @(posedge ring_clk);
          // the tile that the source loads after the reset is one of the next traffic's
          source_slot = round_index == 1 ? slot : -1;
          fork
            core_reset_pulse(CORE_RESET_CYCLES);
            ring_reset_pulse(RING_RESET_CYCLES);
          join
        end
      join
      send_immediate = 1'b1;
      reg_expect(REG_ID, ID_VALUE, " (first access after both resets)");
      reg_expect(REG_CTRL, 8'h00, " (CTRL after both resets)");
      reg_expect(REG_STAGGER, 8'h00, " (STAGGER after both resets)");
      reg_expect(REG_ERROR, 8'h00, " (ERROR after both resets)");
      reg_expect(REG_STATUS_LO, 8'h00, " (STATUS_LO after both resets)");
      reg_expect(REG_STATE, STATE_IDLE, " (STATE after both resets)");
      configure();
      if (round_index == 1) begin
        start_slot(slot, -1, 0);
        reg_write(REG_CTRL, 8'h03);
      end else begin
        start_cyclic(round_index == 2 ? 4 : -1, 0);
        reg_write(REG_CTRL, 8'h01);
      end
    end
    wait_exposed(6000);
    if (windows_done < 4) fail($sformatf("%0d windows after both resets, expected at least 4", windows_done));
    check_counters(0, 8'h00);
  endtask

  // STATUS MAP COPY

  function automatic logic [7:0] status_low_at(input int row, input int position);
    return status_map[row][position][7:0];
  endfunction

  function automatic logic [7:0] status_high_at(input int row, input int position);
    return status_map[row][position][15:8];
  endfunction

  function automatic void build_status_map();
    logic [31:0] command;
    for (int index = 0; index < command_count; index++) begin
      command = setup_words[8 + index];
      for (int row = 0; row < 64; row++) begin
        for (int position = 0; position < 64; position++) begin
          if (command[31:28] == 4'd4
              || (command[31:28] == 4'd3 && row == int'(command[27:22]))
              || (command[31:28] == 4'd1 && row == int'(command[27:22]) && position == int'(command[21:16]))) begin
            status_map[row][position] = command[15:0];
          end
        end
      end
    end
  endfunction

  // CASE LOADING
  task automatic load_case();
    int base;
    $readmemh($sformatf("tests/cases/%s_setup.hex", case_name), setup_words);
    $readmemh($sformatf("tests/cases/%s_raster.hex", case_name), raster_words);
    $readmemh($sformatf("tests/cases/%s_blank.hex", case_name), blank_words);
    $readmemh("tests/cases/tags_script.hex", script_words);
    if (int'(setup_words[0]) != SPILL_REACH) begin
      fail($sformatf("case %s was generated for SPILL_REACH %0d, the design has %0d", case_name, setup_words[0], SPILL_REACH));
    end
    stagger = int'(setup_words[1]);
    image_count = int'(setup_words[3]);
    command_count = int'(setup_words[4]);
    probe_position = int'(setup_words[5]);
    probe_original = setup_words[6][15:0];
    probe_replacement = setup_words[7][15:0];
    if (image_count < 1 || image_count > IMAGE_LIMIT || command_count < 1 || command_count > 400) fail("case files unreadable");
    base = 8 + command_count;
    for (int image = 0; image < image_count; image++) begin
      slot_image[image] = image;
      slot_edge_loss[image] = int'(setup_words[base + 8 * image]);
      for (int lane = 0; lane < 4; lane++) slot_dropped[image][lane] = int'(setup_words[base + 8 * image + 1 + lane]);
    end

    // SPILL ACCEPTANCE WINDOWS
    base = base + 8 * image_count;
    refusal_count = int'(setup_words[base]);
    if (setup_words[base] === 'x || refusal_count < 0 || image_count + refusal_count > SLOT_LIMIT) fail("case files unreadable");
    for (int window = 0; window < refusal_count; window++) begin
      int slot;
      int word;
      slot = image_count + window;
      word = base + 1 + 12 * window;
      slot_image[slot] = int'(setup_words[word]);
      refusal_initial[window] = setup_words[word + 1][0];
      refusal_row[window] = int'(setup_words[word + 2]);
      refusal_value[window] = setup_words[word + 3][0];
      slot_edge_loss[slot] = int'(setup_words[word + 4]);
      for (int lane = 0; lane < 4; lane++) slot_dropped[slot][lane] = int'(setup_words[word + 5 + lane]);
      if (slot_image[slot] < 0 || slot_image[slot] >= image_count || refusal_row[window] < 0 || refusal_row[window] > NO_CHANGE
          || setup_words[word + 11] === 'x) begin
        fail("case files unreadable");
      end
    end
    build_status_map();
  endtask

  // MAIN
  initial begin
    // BENCH STATE AT TIME 0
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
    core_cycle = 0;
    ring_cycle = 0;
    failed = 1'b0;
    core_reset_active = 1'b1;
    ring_reset_active = 1'b1;
    enable_set = 1'b0;
    refuse_set = 1'b0;
    ready_quiet = 1'b0;
    enable_forbid = 1'b0;
    enable_off_cycle = 0;
    source_run = 1'b0;
    source_script = 1'b0;
    source_hold = 1'b0;
    source_abort = 1'b0;
    source_gap = 0;
    tiles_left = 0;
    script_count = 0;
    script_next = 0;
    hold_entry = -1;
    tile_loaded = 1'b0;
    tile_image = 0;
    tile_tag = 0;
    tile_beat = 0;
    tile_end = 0;
    tile_skip = TILE_BEATS;
    tile_exposed = 1'b0;
    next_tag = 0;
    next_image = 0;
    source_slot = -1;
    junk_left = 0;
    hold_beat = -1;
    offer_junk = 1'b0;
    image_queue.delete();
    complete_queue.delete();
    skip_queue.delete();
    epoch_queue.delete();
    enable_off_count = 0;
    ctrl_off_pending = 1'b0;
    core_resets = 0;
    ring_resets = 0;
    frame_cycle = 0;
    previous_end = -1;
    monitor_on = 1'b0;
    window_open = 1'b0;
    window_image = 0;
    window_row = 0;
    windows_started = 0;
    windows_done = 0;
    rows_seen = 0;
    first_row_cycle = 0;
    last_row_cycle = 0;
    first_row_time = 0;
    last_row_time = 0;
    window_start_cycle = 0;
    window_start_time = 0;
    expected_edge_loss = 0;
    for (int lane = 0; lane < 4; lane++) expected_dropped[lane] = 0;
    shadow_edge_loss = 0;
    for (int lane = 0; lane < 4; lane++) shadow_dropped[lane] = 0;
    shadow_discards = 0;
    ring_monitor_on = 1'b0;
    out_count = 0;
    out_first_cycle = 0;
    out_frames.delete();
    out_cycles.delete();
    frame_started = 1'b0;
    frame_sample_cycle = 0;
    send_immediate = 1'b0;
    current_stagger = 1;
    unused_addresses = '{8'h06, 8'h07, 8'h0A, 8'h0B, 8'h12, 8'h1F, 8'h35, 8'h3F, 8'h80, 8'hFF};
    read_only_addresses = '{8'h00, 8'h03, 8'h08, 8'h09, 8'h0C, 8'h0F, 8'h10, 8'h11, 8'h20, 8'h2F};
    bad_commands = '{8'h00, 8'h05, 8'h07, 8'hFF};

    // PLUSARGS
    ring_trace = $test$plusargs("ring_trace");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed;
    sweep_count = 30;
    sweep_step = 1;
    if (test_name == "core_reset") begin
      sweep_count = 74;
      sweep_step = 3;
    end else if (test_name == "ring_reset") begin
      sweep_count = 44;
    end else if (test_name == "ring") begin
      sweep_count = 80;
    end
    power_up_wait = 8;
    void'($value$plusargs("power_up_wait=%d", power_up_wait));
    void'($value$plusargs("sweep=%d", sweep_count));
    void'($value$plusargs("step=%d", sweep_step));
    case (test_name)
      "stagger1", "core_reset": case_name = "stagger1";
      "stagger8": case_name = "stagger8";
      "trims": case_name = "trims";
      "dense": case_name = "dense";
      default: case_name = "mixed";
    endcase
    load_case();
    next_tag = seed % 256;

    // RUNS
    case (test_name)
      "workload": run_traffic(12, 0, 1'b1);
      "stagger1", "stagger8": run_traffic(4, 0, 1'b0, 1'b1);
      "trims": run_traffic(2, 0, 1'b0);
      "dense": run_traffic(2, 0, 1'b0);
      "stalls": run_traffic(4, 30 + seed % 40, 1'b0);
      "ring": run_ring();
      "tags": run_tags();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "resets": run_resets();
      default: fail("unknown test");
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule

