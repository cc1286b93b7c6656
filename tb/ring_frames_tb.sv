// Ring frames of the Dhole-DCE top, forwarded and answered, checked at its ring ports.
module ring_frames_tb;

  // REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] ID_VALUE = 8'hDC;
  localparam logic [7:0] CTRL_BITS = 8'h03;         // ENABLE, REFUSE_SPILL
  localparam int UNUSED_COUNT = 12;
  localparam logic [7:0] UNUSED [UNUSED_COUNT] = '{8'h06, 8'h07, 8'h0A, 8'h0B, 8'h12, 8'h1F, 8'h35, 8'h3F, 8'h40,
                                                   8'h7F, 8'hA5, 8'hFF};

  // FRAMES
  localparam logic [1:0] KIND_RESERVED = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_ERROR = 8'h03;
  localparam int ACCESS_KINDS = 6;

  // RING CYCLES
  // A frame whose header is taken by the ring edge of cycle t is forwarded from cycle t+5, and
  // the response to a plain register access leaves from t+9. A response may leave in cycle x
  // only if no byte arrived in cycles x-5 to x-2.
  localparam int FORWARD_DELAY = 5;
  localparam int RESPONSE_DELAY = 9;
  localparam int WINDOW_FIRST = 5;
  localparam int WINDOW_LAST = 2;

  // The register access runs in the core, and its end crosses back into the ring domain, so
  // the node may hold the response one or two ring cycles after t+9 (a synchronizer stage
  // that resolves late, or an acknowledge taken a ring edge later). A response must therefore
  // leave no later than the first cycle at or after t+9+2 whose window is free. A response
  // that is ready at t+10 may meet a byte that blocks t+11 onward, so the bound is counted
  // from t+11 and not from the first free cycle after t+9.
  localparam int RESPONSE_SLACK = 2;

  // BENCH LIMITS
  localparam int RESPONSE_LIMIT = 600;      // ring cycles before a missing response is reported
  localparam int HISTORY = 1024;            // ring cycles of input and output kept
  localparam int QUIET_LIMIT = 2000;        // ring cycles to wait for an idle ring
  localparam int RESET_EDGES = 3;           // ring edges from ring_rst_n falling to a reset node
  localparam int RELEASE_EDGES = 4;         // ring edges from ring_rst_n rising to a free node
  localparam int SWEEP_FIRST = -5;
  localparam int SWEEP_LAST = 8;
  localparam int SHAPES = 5;
  localparam int RANDOM_CYCLES = 4000;
  localparam int STARVE_CYCLES = 40;        // a pending response's age that makes the traffic pause
  localparam int ERRORS_SHOWN = 20;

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

  // ERRORS
  int error_count;
  longint cycle;                            // ring edges since power-up

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN) $display("RING-FRAMES FAIL: %s (ring cycle %0d, %0.1f ns)", message, cycle, $realtime);
  endfunction

  int unsigned random_state;

  function automatic int next_random(input int range);
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return int'((random_state >> 8) % range);
  endfunction

  // CLOCKS
  initial begin
    real period_ns;
    int high_ps;
    int low_ps;
    core_clk = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps / 1000.0) core_clk = 1'b1;
      #(high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #2.7;
    forever #5 ring_clk = ~ring_clk;
  end

  // WATCHDOG
  initial begin
    longint watchdog_ns;
    watchdog_ns = 400_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    report_error("watchdog expired");
    $fatal(1, "RING-FRAMES FAIL: watchdog expired");
  end

  // RING INPUT
  // Bytes change 1 ns after a ring edge, so that the next edge takes them. An empty queue
  // leaves the input idle.
  logic [8:0] input_slots [$];              // valid, byte

  always @(posedge ring_clk) begin
    logic [8:0] slot;
    #1;
    slot = input_slots.size() != 0 ? input_slots.pop_front() : 9'h000;
    ring_in_valid = slot[8];
    ring_in_data = slot[7:0];
  end

  function automatic void push_byte(input logic [7:0] data);
    input_slots.push_back({1'b1, data});
  endfunction

  function automatic void push_idle(input int cycles);
    for (int index = 0; index < cycles; index++) input_slots.push_back(9'h000);
  endfunction

  function automatic void push_frame(input logic [31:0] frame);
    for (int index = 0; index < 4; index++) push_byte(frame[31 - 8 * index -: 8]);
  endfunction

  // FRAME BUILDERS
  function automatic logic [31:0] request(input logic [1:0] kind, input logic [5:0] hops, input logic [7:0] address,
                                          input logic [7:0] data);
    return {kind, hops, address, data, 8'h00};
  endfunction

  function automatic logic [31:0] node_access(input int kind, input logic [7:0] value);
    case (kind)
      0: return request(KIND_READ, 6'd0, REG_ID, value);
      1: return request(KIND_WRITE, 6'd0, REG_ID, value);
      2: return request(KIND_WRITE, 6'd0, REG_CTRL, value & 8'hFE);
      3: return request(KIND_READ, 6'd0, REG_CTRL, value);
      4: return request(KIND_READ, 6'd0, UNUSED[value % UNUSED_COUNT], value);
      default: return request(KIND_WRITE, 6'd0, UNUSED[(value / 3) % UNUSED_COUNT], value);
    endcase
  endfunction

  function automatic logic [31:0] random_access();
    return node_access(next_random(ACCESS_KINDS), 8'(next_random(256)));
  endfunction

  // Requests for nodes further on, responses and kind-0 frames with any hop count
  function automatic logic [31:0] passing_frame(input int kind, input int hops, input logic [7:0] address,
                                                input logic [7:0] data, input logic [7:0] status);
    case (kind % 4)
      0: return request(KIND_WRITE, 6'(1 + hops % 63), address, data);
      1: return request(KIND_READ, 6'(1 + hops % 63), address, data);
      2: return {KIND_RESPONSE, 6'(hops), address, data, status};
      default: return {KIND_RESERVED, 6'(hops), address, data, status};
    endcase
  endfunction

  function automatic logic [31:0] random_passing();
    return passing_frame(next_random(4), next_random(64), 8'(next_random(256)), 8'(next_random(256)),
                         8'(next_random(256)));
  endfunction

  // A cut frame ends with an idle cycle. Its header is often a request for this node.
  function automatic void push_cut(input int length);
    logic [31:0] frame;
    case (next_random(4))
      0: frame = node_access(next_random(ACCESS_KINDS), 8'(next_random(256)));
      1: frame = random_passing();
      2: frame = {KIND_RESPONSE, 6'd0, 8'(next_random(256)), 8'(next_random(256)), STATUS_DONE};
      default: frame = 32'(next_random(1 << 30)) << 2 | 32'(next_random(4));
    endcase
    for (int index = 0; index < length; index++) push_byte(frame[31 - 8 * index -: 8]);
    push_idle(1);
  endfunction

  // REGISTER MODEL
  // Accesses are taken one at a time, so the expected response is made when a request is taken.
  logic [7:0] ctrl_value;

  function automatic logic [31:0] expected_response(input logic [31:0] frame);
    logic [7:0] address;
    logic [7:0] data;
    logic [7:0] value;
    bit error;
    address = frame[23:16];
    data = frame[15:8];
    if (frame[31:30] == KIND_WRITE) begin
      value = data;
      error = address != REG_CTRL;
      if (!error) ctrl_value = data & CTRL_BITS;
    end else if (address == REG_ID) begin
      value = ID_VALUE;
      error = 1'b0;
    end else if (address == REG_CTRL) begin
      value = ctrl_value;
      error = 1'b0;
    end else begin
      value = 8'h00;
      error = 1'b1;
    end
    return {KIND_RESPONSE, 6'd0, address, value, error ? STATUS_ERROR : STATUS_DONE};
  endfunction

  // RING MONITOR
  // Every ring edge takes a byte at ring_in and a byte at ring_out, both of the cycle that the
  // edge ends. Input runs are cut into frames four bytes at a time. Frames for other nodes are
  // expected at ring_out five cycles on, and a request taken here opens an access that its
  // response closes.
  bit frames_on;                            // ring node released, stimulus may start
  bit output_known;                         // ring node reset has taken effect

  bit in_valid_seen [HISTORY];
  int run_count;
  longint frame_start;
  logic [7:0] frame_bytes [4];

  bit expect_valid [HISTORY];
  logic [7:0] expect_data [HISTORY];
  int expect_index [HISTORY];
  longint expect_header [HISTORY];
  int scheduled;
  bit forward_good;

  bit pending;                              // taken, response not yet started
  longint pending_start;
  logic [31:0] pending_response;
  bit pending_late;
  bit responding;
  int response_bytes;
  longint response_start;
  logic [31:0] response_expected;
  logic [31:0] response_seen;
  longint response_end;

  // Counts
  longint cycles_checked;
  int bytes_in;
  int frames_in;
  int passing_in;
  int node_requests;
  int requests_taken;
  int requests_dropped;
  int requests_prompt;                      // header within two cycles of the previous response's end
  int cut_frames [4];
  int cut_bytes;
  int forwarded_frames;
  int responses;
  int responses_missing;
  int responses_earliest;
  int responses_delayed;
  int responses_after_free [RESPONSE_SLACK + 2];

  function automatic bit window_free(input longint x);
    for (longint y = x - WINDOW_FIRST; y <= x - WINDOW_LAST; y++) if (in_valid_seen[y % HISTORY]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void frame_arrived();
    logic [31:0] frame;
    logic [1:0] kind;
    logic [5:0] hops;
    int slot;
    frame = {frame_bytes[0], frame_bytes[1], frame_bytes[2], frame_bytes[3]};
    kind = frame[31:30];
    hops = frame[29:24];
    frames_in++;
    if ((kind == KIND_WRITE || kind == KIND_READ) && hops == 0) begin
      node_requests++;
      if (responding || (!pending && response_end >= frame_start)) begin
        report_error($sformatf("bench: request %08h at cycle %0d met the response to the previous one", frame, frame_start));
      end else if (pending) begin
        requests_dropped++;
      end else begin
        requests_taken++;
        if (response_end >= 0 && frame_start <= response_end + 2) requests_prompt++;
        pending = 1'b1;
        pending_start = frame_start;
        pending_response = expected_response(frame);
        pending_late = 1'b0;
      end
    end else begin
      passing_in++;
      if (kind == KIND_WRITE || kind == KIND_READ) frame[29:24] = hops - 6'd1;
      for (int index = 0; index < 4; index++) begin
        slot = int'((frame_start + FORWARD_DELAY + index) % HISTORY);
        if (expect_valid[slot]) report_error("bench: two forwarded frames overlap");
        expect_valid[slot] = 1'b1;
        expect_data[slot] = frame[31 - 8 * index -: 8];
        expect_index[slot] = index;
        expect_header[slot] = frame_start;
        scheduled++;
      end
    end
  endfunction

  function automatic void take_input();
    if (ring_in_valid === 1'b1) begin
      if (run_count == 0) frame_start = cycle;
      frame_bytes[run_count] = ring_in_data;
      run_count++;
      bytes_in++;
      if (run_count == 4) begin
        run_count = 0;
        frame_arrived();
      end
    end else if (run_count != 0) begin
      cut_frames[run_count]++;
      cut_bytes += run_count;
      run_count = 0;
    end
  endfunction

  function automatic void start_response(input logic [7:0] data);
    longint earliest;
    longint first_free;
    earliest = pending_start + RESPONSE_DELAY;
    if (cycle < earliest) begin
      report_error($sformatf("response to the request at cycle %0d leaves at cycle %0d, before t+%0d", pending_start,
                             cycle, RESPONSE_DELAY));
    end else begin
      if (!window_free(cycle)) begin
        report_error($sformatf("response to the request at cycle %0d leaves at cycle %0d with a byte at ring_in in cycles %0d to %0d",
                               pending_start, cycle, cycle - WINDOW_FIRST, cycle - WINDOW_LAST));
      end
      first_free = earliest;
      while (first_free < cycle && !window_free(first_free)) first_free++;
      if (cycle == earliest) responses_earliest++;
      if (!window_free(earliest)) responses_delayed++;
      responses_after_free[cycle - first_free > RESPONSE_SLACK ? RESPONSE_SLACK + 1 : int'(cycle - first_free)]++;
    end
    pending = 1'b0;
    responding = 1'b1;
    response_start = cycle;
    response_expected = pending_response;
    response_seen = {24'h000000, data};
    response_bytes = 1;
  endfunction

  function automatic void check_output();
    int slot;
    bit expected;
    logic [7:0] data;
    slot = int'(cycle % HISTORY);
    expected = expect_valid[slot];
    expect_valid[slot] = 1'b0;
    if (expected) scheduled--;
    cycles_checked++;

    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      report_error("ring_out_valid is unknown");
      return;
    end
    if (!frames_on) begin
      if (ring_out_valid) report_error("ring_out_valid high while the ring node is in reset");
      return;
    end

    data = ring_out_data;
    if (responding) begin
      if (expected) report_error($sformatf("a forwarded byte is due in the middle of the response of cycle %0d", response_start));
      if (ring_out_valid !== 1'b1) begin
        report_error($sformatf("response of cycle %0d cut after %0d bytes", response_start, response_bytes));
        responding = 1'b0;
        response_end = cycle;
        responses_missing++;
      end else begin
        response_seen = {response_seen[23:0], data};
        response_bytes++;
        if (response_bytes == 4) begin
          if (response_seen !== response_expected) begin
            report_error($sformatf("response %08h at cycle %0d, expected %08h", response_seen, response_start, response_expected));
          end
          responses++;
          responding = 1'b0;
          response_end = cycle;
        end
      end
    end else if (expected) begin
      if (ring_out_valid !== 1'b1 || data !== expect_data[slot]) begin
        report_error($sformatf("byte %0d of the frame with its header at cycle %0d: ring_out %b/%02h, expected 1/%02h",
                               expect_index[slot], expect_header[slot], ring_out_valid, data, expect_data[slot]));
        forward_good = 1'b0;
      end else if (expect_index[slot] == 0) begin
        forward_good = 1'b1;
      end
      if (expect_index[slot] == 3 && forward_good) forwarded_frames++;
    end else if (ring_out_valid === 1'b1) begin
      if (pending) start_response(data);
      else report_error($sformatf("unexpected byte %02h at ring_out", data));
    end

    // HELD RESPONSE
    if (pending) begin
      if (!pending_late && cycle >= pending_start + RESPONSE_DELAY + RESPONSE_SLACK && window_free(cycle)) begin
        report_error($sformatf("response to the request at cycle %0d not sent at cycle %0d, whose window is free",
                               pending_start, cycle));
        pending_late = 1'b1;
      end
      if (cycle > pending_start + RESPONSE_LIMIT) begin
        report_error($sformatf("no response to the request at cycle %0d", pending_start));
        pending = 1'b0;
        responses_missing++;
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    cycle++;
    if (cycle > RESET_EDGES) output_known = 1'b1;
    in_valid_seen[cycle % HISTORY] = frames_on && ring_in_valid === 1'b1;
    if (frames_on) take_input();
    if (output_known) check_output();
  end

  // STIMULUS CONTROL
  int requests_sent;                        // requests meant to be taken
  int drops_sent;                           // requests meant to be dropped

  function automatic bit may_request();
    return requests_taken >= requests_sent && !pending && !responding;
  endfunction

  function automatic bit quiet();
    return input_slots.size() == 0 && !pending && !responding && scheduled == 0 && run_count == 0 && may_request();
  endfunction

  task automatic wait_quiet();
    int count;
    longint start;
    count = 0;
    start = cycle;
    while (count < 6) begin
      @(posedge ring_clk);
      count = quiet() ? count + 1 : 0;
      if (cycle > start + QUIET_LIMIT) begin
        report_error("the ring never fell quiet");
        $fatal(1, "RING-FRAMES FAIL: %0d errors", error_count);
      end
    end
  endtask

  task automatic send_access(input logic [31:0] frame);
    wait_quiet();
    push_frame(frame);
    requests_sent++;
  endtask

  // RUN: SINGLE ACCESSES
  task automatic run_single();
    send_access(node_access(0, 8'h5A));
    send_access(node_access(3, 8'h00));
    send_access(node_access(2, 8'h02));
    send_access(node_access(3, 8'hFF));
    send_access(node_access(2, 8'hF6));
    send_access(node_access(3, 8'h00));
    send_access(node_access(1, 8'h33));
    send_access(node_access(0, 8'h00));
    for (int index = 0; index < UNUSED_COUNT; index++) begin
      send_access(request(KIND_READ, 6'd0, UNUSED[index], 8'(index * 17)));
      send_access(request(KIND_WRITE, 6'd0, UNUSED[index], 8'(255 - index)));
    end
    send_access(node_access(2, 8'h00));
    send_access(node_access(3, 8'h00));
  endtask

  // RUN: PASSING FRAMES AND CUT FRAMES
  task automatic run_passing();
    wait_quiet();
    for (int hops = 1; hops < 64; hops += 7) begin
      push_frame(passing_frame(0, hops - 1, 8'(hops), 8'(hops * 3), 8'h00));
      push_idle(2);
      push_frame(passing_frame(1, hops - 1, 8'(hops + 1), 8'(hops * 5), 8'h00));
      push_idle(1);
    end
    push_frame(passing_frame(0, 62, REG_ID, 8'h11, 8'h00));
    push_idle(3);
    for (int hops = 0; hops < 64; hops += 9) begin
      push_frame(passing_frame(2, hops, 8'(hops), 8'(~hops), STATUS_ERROR));
      push_idle(1);
      push_frame(passing_frame(3, hops, 8'(hops + 7), 8'(hops * 11), 8'(hops)));
      push_idle(2);
    end

    // runs of whole frames, some ending with leftover bytes
    wait_quiet();
    for (int frames = 2; frames <= 6; frames++) begin
      for (int index = 0; index < frames; index++) push_frame(passing_frame(index + frames, 5 * index + frames, 8'(index), 8'(frames), 8'h00));
      if (frames % 2 == 0) push_cut(frames % 3 + 1);
      else push_idle(3);
    end

    // cut frames alone, requests for this node among them
    wait_quiet();
    for (int length = 1; length <= 3; length++) begin
      for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
        logic [31:0] frame;
        frame = node_access(kind, 8'(kind * 29));
        for (int index = 0; index < length; index++) push_byte(frame[31 - 8 * index -: 8]);
        push_idle(1 + kind % 3);
        push_cut(length);
        push_idle(kind % 2);
      end
    end
  endtask

  // RUN: REQUESTS WHILE AN ACCESS IS OPEN
  // A second request for this node, back to back or after one idle cycle, arrives before the
  // first response can leave and is dropped. A dropped CTRL write must leave CTRL as it was.
  task automatic send_pair(input logic [31:0] first, input logic [31:0] second, input int gap, input bit passing_after);
    wait_quiet();
    push_frame(first);
    push_idle(gap);
    push_frame(second);
    if (passing_after) push_frame(random_passing());
    requests_sent++;
    drops_sent++;
  endtask

  task automatic run_open();
    send_pair(node_access(2, 8'h02), node_access(2, 8'h00), 0, 1'b0);
    send_access(node_access(3, 8'h00));
    send_pair(node_access(0, 8'h00), node_access(2, 8'hFC), 1, 1'b0);
    send_access(node_access(3, 8'h00));
    send_pair(node_access(3, 8'h00), node_access(0, 8'h00), 0, 1'b1);
    send_pair(node_access(4, 8'h05), node_access(5, 8'h44), 1, 1'b1);
    send_pair(node_access(2, 8'h00), node_access(2, 8'h02), 0, 1'b1);
    send_access(node_access(3, 8'h00));
    send_pair(node_access(1, 8'h9C), node_access(3, 8'h00), 1, 1'b0);
  endtask

  // RUN: PROMPT REQUESTS
  // Each request follows the last byte of the previous response at ring_out by one to four
  // cycles, the soonest that a controller can send it. The check runs half a nanosecond after
  // the edge so that the monitor has seen that edge.
  task automatic run_prompt();
    int closed;
    send_access(node_access(3, 8'h00));
    for (int gap = 1; gap <= 4; gap++) begin
      for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
        closed = responses + responses_missing;
        while (responses + responses_missing == closed) begin
          @(posedge ring_clk);
          #0.5;
        end
        push_idle(gap - 1);
        push_frame(node_access((kind + gap) % ACCESS_KINDS, 8'(next_random(256))));
        requests_sent++;
      end
    end
  endtask

  // RUN: SWEEP AROUND THE RESPONSE
  // Traffic of one shape starts at offset t+9+o from a request's header at t, for o from -5
  // to 8. Earlier offsets fall on the request's own bytes. At -5 the traffic joins the
  // request's run.
  string shape_name [SHAPES] = '{"single byte", "cut frame of 2 bytes", "cut frame of 3 bytes", "whole passing frame",
                                 "two single bytes one cycle apart"};

  task automatic push_shape(input int shape);
    case (shape)
      0, 1, 2: push_cut(shape + 1);
      3: begin
        push_frame(random_passing());
        push_idle(1);
      end
      default: begin
        push_cut(1);
        push_cut(1);
      end
    endcase
  endtask

  task automatic run_sweep();
    int taken;
    int earliest;
    int delayed;
    int access;
    access = 0;
    wait_quiet();
    for (int shape = 0; shape < SHAPES; shape++) begin
      taken = responses;
      earliest = responses_earliest;
      delayed = responses_delayed;
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        wait_quiet();
        push_frame(node_access(access % ACCESS_KINDS, 8'(next_random(256))));
        push_idle(RESPONSE_DELAY + offset - 4);
        push_shape(shape);
        requests_sent++;
        access++;
      end
      wait_quiet();
      $display("ring-frames: sweep of %s at offsets %0d to %0d from t+9: %0d responses, %0d delayed by traffic, %0d at t+9",
               shape_name[shape], SWEEP_FIRST, SWEEP_LAST, responses - taken, responses_delayed - delayed,
               responses_earliest - earliest);
    end
  endtask

  // RUN: RANDOM TRAFFIC
  // The next request for this node is sent only once the previous response has left. Traffic
  // can hold a response back for as long as it lasts, so it pauses once a response has waited
  // a while.
  task automatic run_random(input int cycles);
    longint stop;
    int choice;
    stop = cycle + cycles;
    while (cycle < stop) begin
      while (input_slots.size() > 6) @(posedge ring_clk);
      choice = next_random(100);
      if (pending && cycle > pending_start + STARVE_CYCLES) begin
        push_idle(WINDOW_FIRST);
        @(posedge ring_clk);
      end else if (choice < 30 && may_request()) begin
        push_frame(random_access());
        requests_sent++;
        if (next_random(100) < 15) begin
          push_idle(next_random(2));
          push_frame(random_access());
          drops_sent++;
        end
      end else if (choice < 55) begin
        repeat (1 + next_random(4)) push_frame(random_passing());
        if (next_random(100) < 30) push_cut(1 + next_random(3));
      end else if (choice < 70) begin
        push_cut(1 + next_random(3));
      end else if (choice < 78) begin
        push_cut(1);
        push_cut(1);
      end else begin
        push_idle(1 + next_random(8));
      end
    end
  endtask

  // MAIN
  initial begin
    int sweep_responses;
    int sweep_delayed;
    int sweep_earliest;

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
    cycle = 0;
    ctrl_value = 8'h00;
    response_end = -1;
    random_state = 1;
    void'($value$plusargs("seed=%d", random_state));

    // RESETS
    // Both resets are held for 12 ring cycles, longer than either minimum, and core_rst_n
    // rises well after the 30 ns that must follow the fall of ring_rst_n.
    repeat (12) @(posedge ring_clk);
    #0.2 core_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b1;
    repeat (RELEASE_EDGES + 6) @(posedge ring_clk);
    frames_on = 1'b1;

    // SEQUENCE
    run_single();
    run_passing();
    run_open();
    run_prompt();
    wait_quiet();
    sweep_responses = responses;
    sweep_delayed = responses_delayed;
    sweep_earliest = responses_earliest;
    run_sweep();
    sweep_responses = responses - sweep_responses;
    sweep_delayed = responses_delayed - sweep_delayed;
    sweep_earliest = responses_earliest - sweep_earliest;
    run_random(RANDOM_CYCLES);
    wait_quiet();
    repeat (20) @(posedge ring_clk);

    // SUMMARY
    if (requests_taken != requests_sent) report_error($sformatf("%0d requests taken, %0d sent to be taken", requests_taken, requests_sent));
    if (requests_dropped != drops_sent) report_error($sformatf("%0d requests dropped, %0d sent while an access was open", requests_dropped, drops_sent));
    if (responses != requests_taken) report_error($sformatf("%0d responses to %0d requests taken", responses, requests_taken));
    if (forwarded_frames != passing_in) report_error($sformatf("%0d frames forwarded of %0d", forwarded_frames, passing_in));
    if (sweep_delayed == 0 || sweep_earliest == 0) report_error("the sweep did not both delay responses and leave some at t+9");
    for (int length = 1; length <= 3; length++) if (cut_frames[length] == 0) report_error($sformatf("no frame cut after %0d bytes", length));

    $display("ring-frames: frames sent %0d whole (%0d for other nodes, responses or kind 0; %0d requests for this node) in %0d bytes",
             frames_in, passing_in, node_requests, bytes_in);
    $display("ring-frames: frames forwarded %0d of %0d, at t+5 with the hop count of requests less one", forwarded_frames, passing_in);
    $display("ring-frames: frames dropped %0d cut short (%0d after 1 byte, %0d after 2, %0d after 3; %0d bytes), %0d requests while an access was open",
             cut_frames[1] + cut_frames[2] + cut_frames[3], cut_frames[1], cut_frames[2], cut_frames[3], cut_bytes,
             requests_dropped);
    $display("ring-frames: responses %0d to %0d requests taken, %0d missing; %0d requests taken within two cycles of the previous response",
             responses, requests_taken, responses_missing, requests_prompt);
    $display("ring-frames: responses at t+9 %0d, delayed by traffic %0d, of %0d", responses_earliest, responses_delayed,
             responses + responses_missing);
    $display("ring-frames: responses after the first cycle from t+9 with a free window: %0d at it, %0d one later, %0d two later, %0d more (bound: by the first free cycle from t+%0d)",
             responses_after_free[0], responses_after_free[1], responses_after_free[2], responses_after_free[3],
             RESPONSE_DELAY + RESPONSE_SLACK);
    $display("ring-frames: sweep %0d responses, %0d delayed by traffic, %0d at t+9", sweep_responses, sweep_delayed,
             sweep_earliest);
    $display("ring-frames: cycles checked %0d", cycles_checked);
    $display("ring-frames: errors %0d", error_count);
    if (error_count != 0) $fatal(1, "RING-FRAMES FAIL: %0d errors", error_count);
    $display("RING-FRAMES PASS");
    $finish;
  end

endmodule
