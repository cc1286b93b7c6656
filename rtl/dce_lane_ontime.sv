// On-times of one lane: the limited command times the gain, to the output register.
module dce_lane_ontime
  import dce_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // CYCLE 5
  input  logic                                   valid,
  input  logic [7:0]                             limited [LANE_POSITIONS],
  input  logic [5:0]                             trim [LANE_POSITIONS],
  input  logic                                   drive [LANE_POSITIONS],

  // PORT
  output logic                                   ontime_valid,
  output logic [LANE_POSITIONS*ONTIME_WIDTH-1:0] ontime_data,
  output logic                                   busy
);

  // GAIN
  logic [ONTIME_WIDTH-1:0] ontime_c6 [LANE_POSITIONS];
  logic [ONTIME_WIDTH-1:0] ontime_c7 [LANE_POSITIONS];
  logic [ONTIME_WIDTH-1:0] ontime_c8 [LANE_POSITIONS];

  for (genvar j = 0; j < LANE_POSITIONS; j++) begin : g_position
    logic [6:0]              gain;           // 64 + trim
    logic [ONTIME_WIDTH-1:0] ontime_next;

    assign gain = {~trim[j][5], trim[j]};
    assign ontime_next = ONTIME_WIDTH'((15'(limited[j]) * 15'(gain)) >> 6);

    always_ff @(posedge clk) begin
      ontime_c6[j] <= drive[j] ? ontime_next : '0;
      ontime_c7[j] <= ontime_c6[j];
      ontime_c8[j] <= ontime_c7[j];
    end
  end

  // OUTPUT REGISTER
  logic valid_c6;
  logic valid_c7;
  logic valid_c8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c6 <= 1'b0;
      valid_c7 <= 1'b0;
      valid_c8 <= 1'b0;
      ontime_valid <= 1'b0;
    end else begin
      valid_c6 <= valid;
      valid_c7 <= valid_c6;
      valid_c8 <= valid_c7;
      ontime_valid <= valid_c8;
    end
  end

  // The data is 0 without a row, so the top can pack it unmasked.
  always_ff @(posedge clk) begin
    for (int j = 0; j < LANE_POSITIONS; j++) begin
      if (!valid_c8) begin
        ontime_data[j*ONTIME_WIDTH +: ONTIME_WIDTH] <= '0;
      end else begin
        ontime_data[j*ONTIME_WIDTH +: ONTIME_WIDTH] <= ontime_c8[j];
      end
    end
  end

  assign busy = valid_c6 || valid_c7 || valid_c8 || ontime_valid;

endmodule
