// Window sequencer, which schedules the passes and reads of each tile.
module dce_x_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [2:0]  stagger,         // S - 1
  input  logic        tile_done,
  input  logic        tile_done_half,
  output logic [1:0]  half_writable,
  output logic        window_active,
  output logic        window_start,
  output logic        read,
  output logic [55:0] read_address,
  output logic        read_phase,      // 0 for row groups 0 to 7, 1 for 8 to 15
  output logic [2:0]  read_rotation,
  output logic [5:0]  read_row,
  output logic [1:0]  read_pass,
  output logic        read_first,
  output logic        read_last,
  output logic        read_parity,
  output logic [5:0]  read_beam_row
);

  // WINDOW
  logic [7:0] window_count;
  logic       window_half;
  logic       next_half;
  logic [1:0] half_full;
  logic       window_end;
  logic       window_open;
  logic       next_full;

  assign window_end = window_active & (window_count == 8'd255);
  assign window_open = ~window_active | window_end;
  assign next_full = half_full[next_half] | (tile_done & (tile_done_half == next_half));
  assign window_start = enable & window_open & next_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_count <= 8'd0;
      window_half <= 1'b0;
      next_half <= 1'b0;
    end else begin
      if (window_start) begin
        window_active <= 1'b1;
        window_half <= next_half;
        next_half <= ~next_half;
      end else if (window_end) begin
        window_active <= 1'b0;
      end
      if (window_active) begin
        window_count <= window_count + 8'd1;
      end
    end
  end

  // TILE HALVES
  // A half stays full from its last write to the last read of its window.
  // It counts as writable in the window's last two cycles already, because
  // a beat that the ready flag admits then lands after that read.
  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_full[h] <= 1'b0;
      end else if (tile_done && tile_done_half == 1'(h)) begin
        half_full[h] <= 1'b1;
      end else if (window_end && window_half == 1'(h)) begin
        half_full[h] <= 1'b0;
      end
    end

    assign half_writable[h] = ~half_full[h] | (window_active & (window_half == 1'(h)) & (window_count >= 8'd254));
  end

  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  done_into_free_half : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(tile_done && half_full[tile_done_half]));

  // PASS PAIRS
  // Pass p sends row pair (round + 32 - p * S) mod 32, which a counter of
  // its own follows, and the pair wraps when it is at least 32 - q * S for
  // a later pass q. Both load in every cycle in which a window may start,
  // so that the late tile_done does not reach their clock gates.
  logic [3:1][4:0] initial_pair;
  logic [3:1][4:0] threshold;
  logic [3:1][4:0] pair_count;
  logic [3:0][4:0] pass_pair;
  logic            round_end;

  assign initial_pair[1] = 5'd31 - 5'(stagger);
  assign initial_pair[2] = 5'd30 - {1'b0, stagger, 1'b0};
  assign initial_pair[3] = 5'd29 - 5'(stagger) - {1'b0, stagger, 1'b0};
  assign round_end = window_active & (window_count[2:0] == 3'd7);
  assign pass_pair = {pair_count, window_count[7:3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= '0;
      pair_count <= '0;
    end else if (window_open) begin
      threshold <= initial_pair;
      pair_count <= initial_pair;
    end else if (round_end) begin
      pair_count[1] <= pair_count[1] + 5'd1;
      pair_count[2] <= pair_count[2] + 5'd1;
      pair_count[3] <= pair_count[3] + 5'd1;
    end
  end

  // FIRST AND LAST PASS
  // Wrapped passes run ahead of pass 0, so the first pass is the lowest
  // wrapped one and the last is the pass just below it.
  logic [3:0] pass_first;
  logic [3:0] pass_last;

  assign pass_first[0] = pass_pair[0] < threshold[3];
  assign pass_first[1] = pass_pair[1] >= threshold[1];
  assign pass_first[2] = pass_pair[2] >= threshold[2] && pass_pair[2] < threshold[1];
  assign pass_first[3] = pass_pair[3] >= threshold[3] && pass_pair[3] < threshold[2];
  assign pass_last[0] = pass_pair[0] >= threshold[1];
  assign pass_last[1] = pass_pair[1] < threshold[1] && pass_pair[1] >= threshold[2];
  assign pass_last[2] = pass_pair[2] < threshold[2] && pass_pair[2] >= threshold[3];
  assign pass_last[3] = pass_pair[3] < threshold[3];

  // SLOT DECODE
  logic [1:0] pass;
  logic       phase;
  logic [4:0] pair;
  logic [5:0] row;

  assign pass = ~window_count[2:1];
  assign phase = window_count[0];
  assign pair = pass_pair[pass];
  assign row = {pair, phase};

  // READ REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read <= 1'b0;
    end else begin
      read <= window_active;
    end
  end

  always_ff @(posedge clk) begin
    if (window_active) begin
      read_phase <= phase;
      read_rotation <= pair[2:0];
      read_row <= row;
      read_pass <= pass;
      read_first <= pass_first[pass];
      read_last <= pass_last[pass];
      read_parity <= window_half;
      read_beam_row <= {row[5:4] + pass, row[3:0]};
    end
  end

  // Bank b holds row group m of this column pair at m mod 8 = (b - pair) mod 8.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0] group;

    assign group = 3'(b) - pair[2:0];

    always_ff @(posedge clk) begin
      if (window_active) begin
        read_address[7*b +: 7] <= {window_half, phase, group, pair[4:3]};
      end
    end
  end

endmodule
