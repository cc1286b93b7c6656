// Counter of the spill shares that leave the engine at its west and east edges.
module dce_edge_loss
  import dce_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic [SPILL_REACH*SPILL_WIDTH-1:0]  west_spill,    // spill_west_out of u_lane0
  input  logic [SPILL_REACH*SPILL_WIDTH-1:0]  east_spill,    // spill_east_out of u_lane3
  output logic [31:0]                         edge_loss_count
);

  localparam int SUM_WIDTH = SPILL_WIDTH + 3;

  // EDGE REGISTERS
  // The buses are 0 in cycles without a row, so they need no valid.
  logic [SPILL_REACH*SPILL_WIDTH-1:0] west_q;
  logic [SPILL_REACH*SPILL_WIDTH-1:0] east_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_q <= '0;
      east_q <= '0;
    end else begin
      west_q <= west_spill;
      east_q <= east_spill;
    end
  end

  // SUM OF THE SLOTS
  logic signed [SUM_WIDTH-1:0] west_sum;
  logic signed [SUM_WIDTH-1:0] east_sum;
  logic signed [SUM_WIDTH-1:0] west_sum_q;
  logic signed [SUM_WIDTH-1:0] east_sum_q;
  logic signed [SUM_WIDTH-1:0] slot_sum_q;

  always_comb begin
    west_sum = '0;
    east_sum = '0;
    for (int j = 0; j < SPILL_REACH; j++) begin
      west_sum = west_sum + SUM_WIDTH'(signed'(west_q[SPILL_WIDTH*j +: SPILL_WIDTH]));
      east_sum = east_sum + SUM_WIDTH'(signed'(east_q[SPILL_WIDTH*j +: SPILL_WIDTH]));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_sum_q <= '0;
      east_sum_q <= '0;
      slot_sum_q <= '0;
    end else begin
      west_sum_q <= west_sum;
      east_sum_q <= east_sum;
      slot_sum_q <= west_sum_q + east_sum_q;
    end
  end

  // ACCUMULATOR
  // The 32-bit add is split at bit 16 over two cycles. The carry and the
  // sign of the low half's addend are applied to the high half one cycle
  // later, and the output adds them in, so it always shows the full count.
  logic [15:0] low_q;
  logic [15:0] high_q;
  logic        carry_q;
  logic        sign_q;
  logic [16:0] low_sum;
  logic [15:0] high_next;

  assign low_sum = {1'b0, low_q} + {1'b0, 16'(slot_sum_q)};
  assign high_next = high_q + 16'(carry_q) - 16'(sign_q);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      low_q <= 16'd0;
      high_q <= 16'd0;
      carry_q <= 1'b0;
      sign_q <= 1'b0;
    end else begin
      low_q <= low_sum[15:0];
      carry_q <= low_sum[16];
      sign_q <= slot_sum_q[SUM_WIDTH-1];
      high_q <= high_next;
    end
  end

  assign edge_loss_count = {high_next, low_q};

endmodule
