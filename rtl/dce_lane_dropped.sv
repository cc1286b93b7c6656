// Dropped-dose counter of one lane.
module dce_lane_dropped
  import dce_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // CYCLE 3
  input  logic                               valid,
  input  logic                               last,
  input  logic signed [8:0]                  dose [LANE_POSITIONS],             // D0
  input  logic [SPILL_REACH*SPILL_WIDTH-1:0] spill_west_out,
  input  logic [SPILL_REACH*SPILL_WIDTH-1:0] spill_east_out,
  input  logic [SPILL_REACH*SPILL_WIDTH-1:0] spill_west_in,
  input  logic [SPILL_REACH*SPILL_WIDTH-1:0] spill_east_in,

  // CYCLE 5
  input  logic [7:0]                         delivered [LANE_POSITIONS],        // E1
  input  logic signed [DOSE_WIDTH-1:0]       residual [LANE_POSITIONS],         // before the last pass

  output logic [31:0]                        dropped,
  output logic                               busy
);

  // The row's dropped dose is what came into the lane (D0 and the inbound bus slots) less what was
  // delivered, kept as residual or sent out on the buses. The shares sent inside the lane cancel,
  // and shares that a pixel refuses need no term of their own.

  localparam int SLOTS = 2 * SPILL_REACH;

  function automatic logic signed [SPILL_WIDTH-1:0] slot(input logic [SPILL_REACH*SPILL_WIDTH-1:0] bus,
                                                         input int index);
    return $signed(bus[index*SPILL_WIDTH +: SPILL_WIDTH]);
  endfunction

  // DOSE IN, BUSES OUT
  logic signed [13:0]            early_next;
  logic signed [13:0]            early_c4;
  logic signed [SPILL_WIDTH-1:0] inbound_c4 [SLOTS];

  always_comb begin
    early_next = 14'sd0;
    for (int j = 0; j < LANE_POSITIONS; j++) begin
      early_next = early_next + 14'(dose[j]);
    end
    for (int j = 0; j < SPILL_REACH; j++) begin
      early_next = early_next - 14'(slot(spill_west_out, j)) - 14'(slot(spill_east_out, j));
    end
  end

  // The inbound slots are only registered here, to keep logic off the late spill inputs
  always_ff @(posedge clk) begin
    early_c4 <= early_next;
    for (int j = 0; j < SPILL_REACH; j++) begin
      inbound_c4[j] <= slot(spill_west_in, j);
      inbound_c4[SPILL_REACH + j] <= slot(spill_east_in, j);
    end
  end

  // BUSES IN
  logic signed [13:0] inflow_next;
  logic signed [13:0] inflow_c5;
  logic signed [13:0] inflow_c6;

  always_comb begin
    inflow_next = early_c4;
    for (int j = 0; j < SLOTS; j++) begin
      inflow_next = inflow_next + 14'(inbound_c4[j]);
    end
  end

  always_ff @(posedge clk) begin
    inflow_c5 <= inflow_next;
    inflow_c6 <= inflow_c5;
  end

  // DELIVERED AND KEPT
  logic [11:0]        delivered_next;
  logic signed [11:0] kept_next;
  logic [11:0]        delivered_c6;
  logic signed [11:0] kept_c6;
  logic               last_c4;
  logic               last_c5;

  always_ff @(posedge clk) begin
    last_c4 <= last;
    last_c5 <= last_c4;
  end

  always_comb begin
    delivered_next = 12'd0;
    kept_next = 12'sd0;
    for (int j = 0; j < LANE_POSITIONS; j++) begin
      delivered_next = delivered_next + 12'(delivered[j]);
      kept_next = kept_next + 12'(residual[j]);
    end
  end

  // Nothing is kept at the last pass
  always_ff @(posedge clk) begin
    delivered_c6 <= delivered_next;
    kept_c6 <= last_c5 ? 12'sd0 : kept_next;
  end

  // ROW TOTAL
  logic signed [15:0] row_c7;

  always_ff @(posedge clk) begin
    row_c7 <= 16'(inflow_c6) - $signed({4'b0000, delivered_c6}) - 16'(kept_c6);
  end

  // COUNTER
  logic valid_c4;
  logic valid_c5;
  logic valid_c6;
  logic valid_c7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
      valid_c6 <= 1'b0;
      valid_c7 <= 1'b0;
      dropped <= '0;
    end else begin
      valid_c4 <= valid;
      valid_c5 <= valid_c4;
      valid_c6 <= valid_c5;
      valid_c7 <= valid_c6;
      if (valid_c7) begin
        dropped <= dropped + 32'(row_c7);
      end
    end
  end

  assign busy = valid_c4 || valid_c5 || valid_c6 || valid_c7;

endmodule
