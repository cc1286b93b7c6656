// Output clamp, clamp counter and blanking link register.
module dce_output (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [3:0]   ontime_valid,          // lane L at [L]
  input  logic [575:0] ontime_data,           // lane L at [144L +: 144]
  output logic         blank_valid,
  output logic [511:0] blank_data,
  output logic [15:0]  clamp_count,
  output logic         clamp_event
);

  // CLAMP AND PACK
  logic [511:0] clamped;
  logic [63:0]  clamp_flag;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      logic [8:0] ontime;
      logic       row_valid;
      ontime = ontime_data[9 * k +: 9];
      row_valid = ontime_valid[k / 16];
      clamp_flag[k] = row_valid && ontime[8];
      if (!row_valid) begin
        clamped[8 * k +: 8] = 8'd0;
      end else if (ontime[8]) begin
        clamped[8 * k +: 8] = 8'hFF;
      end else begin
        clamped[8 * k +: 8] = ontime[7:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      blank_valid <= 1'b0;
      blank_data <= '0;
    end else begin
      blank_valid <= ontime_valid[0];
      blank_data <= clamped;
    end
  end

  // CLAMP COUNTER
  logic [63:0]  clamp_flag_q;
  logic [19:0]  lane_clamps_q;               // lane L at [5L +: 5]
  logic [6:0]   row_clamps_q;
  logic [4:0]   lane_clamps [4];
  logic [16:0]  clamp_sum;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_clamps[lane] = '0;
      for (int j = 0; j < 16; j++) begin
        lane_clamps[lane] = lane_clamps[lane] + 5'(clamp_flag_q[16 * lane + j]);
      end
    end
  end

  assign clamp_sum = {1'b0, clamp_count} + 17'(row_clamps_q);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clamp_flag_q <= '0;
      lane_clamps_q <= '0;
      row_clamps_q <= '0;
      clamp_count <= '0;
      clamp_event <= 1'b0;
    end else begin
      clamp_flag_q <= clamp_flag;
      lane_clamps_q <= {lane_clamps[3], lane_clamps[2], lane_clamps[1], lane_clamps[0]};
      row_clamps_q <= 7'(lane_clamps_q[4:0]) + 7'(lane_clamps_q[9:5]) + 7'(lane_clamps_q[14:10]) + 7'(lane_clamps_q[19:15]);
      clamp_count <= clamp_sum[16] ? 16'hFFFF : clamp_sum[15:0];
      clamp_event <= |clamp_flag_q;
    end
  end

endmodule
