// Phase 2 of one position: accepted shares, second delivery and new residual.
module dce_lane_phase2
  import dce_pkg::*;
#(
  parameter bit SLOT = 1'b0                                            // the position takes a bus slot
) (
  input  logic                          clk,

  // CYCLE 3
  input  logic signed [8:0]             dose,                          // D0
  input  logic signed [9:0]             sent,                          // V_sent
  input  logic [1:0]                    state,
  input  logic [7:0]                    fraction,
  input  logic [5:0]                    trim,
  input  logic                          accept,                        // the accept gate's enable
  input  logic signed [SPILL_WIDTH-1:0] inbound [2*SPILL_REACH],       // own lane's shares
  input  logic signed [SPILL_WIDTH-1:0] crossing,                      // neighbour's bus slot

  // CYCLE 5
  output logic [7:0]                    delivered,                     // E1
  output logic [7:0]                    limited,                       // C1 limited to 0..Cmax
  output logic                          drive,                         // good or weak, so it gets an on-time
  output logic [5:0]                    trim_out,
  output logic signed [DOSE_WIDTH-1:0]  residual                       // sat8(L1), before any register
);

  // ACCEPT GATE
  // The own lane's shares are summed first, and the sum and the bus slot reach the rest of the
  // arithmetic only through the accept gate, one gate cell a bit. In the base design the enable is
  // the row's acceptance (CTRL.REFUSE_SPILL clear), registered in this position at c3 beside the
  // state and w that ECO 1's decode reads. A refused share is dropped: the lane's dropped-dose
  // counter takes it from the balance of the row without a term of its own.
  logic signed [SPILL_WIDTH-1:0] own_sum;
  logic signed [SPILL_WIDTH-1:0] own_accepted;
  logic signed [SPILL_WIDTH-1:0] crossing_accepted;

  // Each side's shares to one position sum to at most 192 in magnitude, so S_own (at most 384) fits
  // the slot width
  always_comb begin
    own_sum = '0;
    for (int k = 0; k < 2*SPILL_REACH; k++) begin
      own_sum = own_sum + inbound[k];
    end
  end

  dce_lane_accept_gate u_own_gate (
    .accept   (accept),
    .value    (own_sum),
    .accepted (own_accepted)
  );

  if (SLOT) begin : g_slot_gate
    dce_lane_accept_gate u_slot_gate (
      .accept   (accept),
      .value    (crossing),
      .accepted (crossing_accepted)
    );
  end else begin : g_no_slot
    // A position out of reach of the edges takes no bus slot, and its crossing input is 0
    logic unused_crossing;

    assign unused_crossing = ^crossing;
    assign crossing_accepted = '0;
  end

  // EARLY TERMS
  // Everything but the bus slot is known early in the cycle, so the slot enters three short adders at
  // the end: C1 itself, C1 against Cmax, and L1 + E1.
  logic               good;
  logic signed [9:0]  own_spill;
  logic [7:0]         penalty;
  logic [7:0]         limit;
  logic signed [10:0] base;
  logic signed [10:0] base_over;
  logic signed [10:0] base_balance;

  assign good = state == STATE_GOOD;

  // A negative spill comes off the sender's own command in every state, a positive one only when good
  assign own_spill = (good || sent < 0) ? sent : 10'sd0;
  assign penalty = (!good && sent > 0) ? sent[7:0] : 8'd0;

  dce_lane_limit u_limit (
    .trim  (trim),
    .limit (limit)
  );

  assign base = 11'(dose) - 11'(own_spill) + 11'(own_accepted);
  assign base_over = base - $signed({3'b000, limit}) - 11'sd1;
  assign base_balance = base - $signed({3'b000, penalty});

  // ACCEPT AND CLAMP
  logic signed [10:0] command;
  logic signed [10:0] over;
  logic signed [10:0] balance_next;
  logic [7:0]         limited_next;

  assign command = base + 11'(crossing_accepted);
  assign over = base_over + 11'(crossing_accepted);
  assign balance_next = base_balance + 11'(crossing_accepted);

  always_comb begin
    if (command < 0) begin
      limited_next = 8'd0;
    end else if (over >= 0) begin
      limited_next = limit;
    end else begin
      limited_next = command[7:0];
    end
  end

  logic [7:0]         limited_c4;
  logic signed [10:0] balance_c4;
  logic [1:0]         state_c4;
  logic [7:0]         fraction_c4;
  logic [5:0]         trim_c4;

  always_ff @(posedge clk) begin
    limited_c4 <= limited_next;
    balance_c4 <= balance_next;
    state_c4 <= state;
    fraction_c4 <= fraction;
    trim_c4 <= trim;
  end

  // SECOND DELIVERY
  logic [7:0]         delivered_next;
  logic signed [10:0] balance;

  dce_lane_delivery u_delivery (
    .state     (state_c4),
    .fraction  (fraction_c4),
    .command   (limited_c4),
    .delivered (delivered_next)
  );

  always_ff @(posedge clk) begin
    delivered <= delivered_next;
    limited <= limited_c4;
    balance <= balance_c4;
    drive <= state_c4 == STATE_GOOD || state_c4 == STATE_WEAK;
    trim_out <= trim_c4;
  end

  // NEW RESIDUAL
  // The balance is D0 + S_in - V_sent in every state, so L1 is the balance less E1
  logic signed [11:0] loss;

  assign loss = 12'(balance) - $signed({4'b0000, delivered});

  always_comb begin
    if (loss > 12'sd127) begin
      residual = 8'sd127;
    end else if (loss < -12'sd128) begin
      residual = -8'sd128;
    end else begin
      residual = loss[7:0];
    end
  end

endmodule
