// Reset synchronizers and reset distribution for both clock domains.
module dce_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       core_logic_rst_n,   // top logic in the core domain
  output logic       x_rst_n,            // to u_x
  output logic [3:0] lane_rst_n,         // to u_lane0 to u_lane3
  output logic       core_ready,         // every reset stage released
  output logic       ring_logic_rst_n    // top logic in the ring domain
);

  // CORE DOMAIN
  logic core_sync_n;
  logic core_hold1_n;
  logic core_hold2_n;
  logic stage1_n;
  logic x_stage2_n;
  logic [3:0] lane_stage2_n;
  logic port_passed_n;

  reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_hold1_n <= core_sync_n;
    core_hold2_n <= core_hold1_n;
  end

  assign core_logic_rst_n = core_hold2_n;

  // Stages to the partitions, the second one placed under each partition
  always_ff @(posedge core_clk) begin
    stage1_n <= core_hold2_n;
    x_stage2_n <= stage1_n;
    lane_stage2_n <= {4{stage1_n}};
  end

  assign x_rst_n = x_stage2_n;
  assign lane_rst_n = lane_stage2_n;

  // Falls with core_logic_rst_n and rises after the partition port
  // registers, so the core counts as ready only once every partition has
  // left its reset
  logic core_ready_q;

  always_ff @(posedge core_clk) begin
    port_passed_n <= x_stage2_n & (&lane_stage2_n);
    core_ready_q <= core_hold1_n & core_hold2_n & stage1_n & port_passed_n;
  end

  assign core_ready = core_ready_q;

  // RING DOMAIN
  logic ring_sync_n;
  logic ring_hold1_n;
  logic ring_hold2_n;

  reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_hold1_n <= ring_sync_n;
    ring_hold2_n <= ring_hold1_n;
  end

  assign ring_logic_rst_n = ring_hold2_n;

endmodule
