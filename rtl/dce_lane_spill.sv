// Spill fabric of one lane: bus slots to the neighbours and inbound shares.
module dce_lane_spill
  import dce_pkg::*;
(
  input  logic                                  clk,

  // SENDERS
  input  logic                                  valid,                                        // c2
  input  logic signed [SPILL_WIDTH-1:0]         shares_next [LANE_POSITIONS][SPILL_REACH],    // before c3
  input  logic signed [SPILL_WIDTH-1:0]         shares [LANE_POSITIONS][SPILL_REACH],         // c3

  // BUSES
  output logic [SPILL_REACH*SPILL_WIDTH-1:0]    spill_west_out,
  output logic [SPILL_REACH*SPILL_WIDTH-1:0]    spill_east_out,
  input  logic [SPILL_REACH*SPILL_WIDTH-1:0]    spill_west_in,
  input  logic [SPILL_REACH*SPILL_WIDTH-1:0]    spill_east_in,

  // RECEIVERS
  output logic signed [SPILL_WIDTH-1:0]         inbound [LANE_POSITIONS][2*SPILL_REACH],      // west side first
  output logic signed [SPILL_WIDTH-1:0]         crossing [LANE_POSITIONS]                     // from a bus, late
);

  localparam int LAST = LANE_POSITIONS - 1;

  // BUS SLOTS
  // Slot j carries the sum of every share addressed to the position j steps beyond the edge.
  logic signed [SPILL_WIDTH-1:0] west_next [SPILL_REACH];
  logic signed [SPILL_WIDTH-1:0] east_next [SPILL_REACH];

  always_comb begin
    for (int j = 1; j <= SPILL_REACH; j++) begin
      west_next[j - 1] = '0;
      east_next[j - 1] = '0;
      for (int d = j; d <= SPILL_REACH; d++) begin
        west_next[j - 1] = west_next[j - 1] + shares_next[d - j][d - 1];
        east_next[j - 1] = east_next[j - 1] + shares_next[LAST + j - d][d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SPILL_REACH; j++) begin
      if (!valid) begin
        spill_west_out[j*SPILL_WIDTH +: SPILL_WIDTH] <= '0;
        spill_east_out[j*SPILL_WIDTH +: SPILL_WIDTH] <= '0;
      end else begin
        spill_west_out[j*SPILL_WIDTH +: SPILL_WIDTH] <= west_next[j];
        spill_east_out[j*SPILL_WIDTH +: SPILL_WIDTH] <= east_next[j];
      end
    end
  end

  // INBOUND SHARES
  for (genvar p = 0; p < LANE_POSITIONS; p++) begin : g_receiver
    for (genvar d = 1; d <= SPILL_REACH; d++) begin : g_distance
      if (p - d >= 0) begin : g_from_west
        assign inbound[p][d - 1] = shares[p - d][d - 1];
      end else begin : g_none_west
        assign inbound[p][d - 1] = '0;
      end

      if (p + d <= LAST) begin : g_from_east
        assign inbound[p][SPILL_REACH + d - 1] = shares[p + d][d - 1];
      end else begin : g_none_east
        assign inbound[p][SPILL_REACH + d - 1] = '0;
      end
    end

    // A position within reach of an edge takes exactly one bus slot, which arrives late in the cycle
    if (p < SPILL_REACH) begin : g_west_slot
      assign crossing[p] = $signed(spill_west_in[p*SPILL_WIDTH +: SPILL_WIDTH]);
    end else if (p > LAST - SPILL_REACH) begin : g_east_slot
      assign crossing[p] = $signed(spill_east_in[(LAST - p)*SPILL_WIDTH +: SPILL_WIDTH]);
    end else begin : g_no_slot
      assign crossing[p] = '0;
    end
  end

endmodule
