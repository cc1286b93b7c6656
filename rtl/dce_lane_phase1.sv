// Phase 1 of one position: first delivery, loss and the spill it sends.
module dce_lane_phase1
  import dce_pkg::*;
(
  input  logic                          clk,

  // CYCLE 1
  input  logic [SHARE_WIDTH-1:0]        share,
  input  logic signed [DOSE_WIDTH-1:0]  residual,                  // SRAM output
  input  logic                          first,
  input  logic [1:0]                    state,
  input  logic [7:0]                    fraction,
  input  logic [5:0]                    trim,
  input  logic [7:0]                    limit,

  // CYCLE 2
  input  logic                          last,
  input  logic                          refuse,                    // the row refuses every share
  output logic signed [SPILL_WIDTH-1:0] shares_next [SPILL_REACH], // by distance, before c3

  // CYCLE 3
  output logic signed [SPILL_WIDTH-1:0] shares [SPILL_REACH],
  output logic signed [9:0]             sent,                      // V_sent
  output logic signed [8:0]             dose,                      // D0
  output logic [1:0]                    state_out,
  output logic [7:0]                    fraction_out,
  output logic [5:0]                    trim_out,
  output logic                          accept                     // the accept gate's enable
);

  // Shares at distance 1 take V / 2^NEAR_SHIFT, the farther ones V / 2^FAR_SHIFT
  localparam int NEAR_SHIFT = (SPILL_REACH == 1) ? 1 : 2;
  localparam int FAR_SHIFT = (SPILL_REACH == 3) ? 3 : 2;

  // DOSE AND FIRST CLAMP
  logic signed [8:0] carried;
  logic signed [8:0] dose_next;
  logic [7:0]        limited_next;

  assign carried = first ? 9'sd0 : 9'(residual);
  assign dose_next = $signed({2'b00, share}) + carried;

  always_comb begin
    if (dose_next < 0) begin
      limited_next = 8'd0;
    end else if (dose_next > $signed({1'b0, limit})) begin
      limited_next = limit;
    end else begin
      limited_next = dose_next[7:0];
    end
  end

  logic signed [8:0] dose_c2;
  logic [7:0]        limited_c2;
  logic [1:0]        state_c2;
  logic [7:0]        fraction_c2;
  logic [5:0]        trim_c2;

  always_ff @(posedge clk) begin
    dose_c2 <= dose_next;
    limited_c2 <= limited_next;
    state_c2 <= state;
    fraction_c2 <= fraction;
    trim_c2 <= trim;
  end

  // FIRST DELIVERY
  logic [7:0] delivered;

  dce_lane_delivery u_delivery (
    .state     (state_c2),
    .fraction  (fraction_c2),
    .command   (limited_c2),
    .delivered (delivered)
  );

  // SHARES
  // A share is taken from one of four offset copies of L0 = D0 - E0, so that one subtraction follows
  // E0. The offsets are those of sat8 and the bias that rounds a negative V toward zero.
  function automatic logic signed [SPILL_WIDTH-1:0] spill_share(input logic signed [8:0] command,
                                                                input logic [7:0]        delivery,
                                                                input logic              last_pass,
                                                                input int                shift);
    logic signed [10:0] bias;
    logic signed [10:0] delivery_wide;
    logic signed [10:0] loss;
    logic signed [10:0] loss_biased;
    logic signed [10:0] above;
    logic signed [10:0] below;

    bias = 11'((1 << shift) - 1);
    delivery_wide = $signed({3'b000, delivery});
    loss = 11'(command) - delivery_wide;
    loss_biased = 11'(command) + bias - delivery_wide;
    above = 11'(command) - 11'sd127 - delivery_wide;
    below = 11'(command) + 11'sd128 + bias - delivery_wide;

    if (last_pass) begin
      return SPILL_WIDTH'((loss < 0 ? loss_biased : loss) >>> shift);
    end
    if (above >= 0) begin
      return SPILL_WIDTH'(above >>> shift);
    end
    if (below < 0) begin
      return SPILL_WIDTH'(below >>> shift);
    end
    return '0;
  endfunction

  logic signed [SPILL_WIDTH-1:0] near_next;
  logic signed [SPILL_WIDTH-1:0] far_next;
  logic signed [SPILL_WIDTH-1:0] near;
  logic signed [SPILL_WIDTH-1:0] far;
  logic signed [9:0]             sent_next;

  assign near_next = spill_share(dose_c2, delivered, last, NEAR_SHIFT);
  assign far_next = spill_share(dose_c2, delivered, last, FAR_SHIFT);

  always_ff @(posedge clk) begin
    near <= near_next;
  end

  if (FAR_SHIFT != NEAR_SHIFT) begin : g_far
    always_ff @(posedge clk) begin
      far <= far_next;
    end
  end else begin : g_far_as_near
    assign far = near;
  end

  for (genvar d = 0; d < SPILL_REACH; d++) begin : g_distance
    assign shares_next[d] = (d == 0) ? near_next : far_next;
    assign shares[d] = (d == 0) ? near : far;
  end

  always_comb begin
    sent_next = 10'sd0;
    for (int d = 0; d < SPILL_REACH; d++) begin
      sent_next = sent_next + 10'(shares_next[d]);
    end
    sent_next = sent_next <<< 1;
  end

  always_ff @(posedge clk) begin
    sent <= sent_next;
    dose <= dose_c2;
    state_out <= state_c2;
    fraction_out <= fraction_c2;
    trim_out <= trim_c2;
  end

  // ACCEPT
  // Each position registers the row's acceptance beside its state and w, so that the accept gate's
  // enable is local and ECO 1's decode of state and w[7] adds no register. The copies of the sixteen
  // positions are equal by design and are kept apart.
  (* keep *) logic accept_q;

  always_ff @(posedge clk) begin
    accept_q <= !refuse;
  end

  assign accept = accept_q;

endmodule
