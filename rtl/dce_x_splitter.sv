// Pass splitter and share port registers.
module dce_x_splitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_valid,
  input  logic [511:0] row_dose,
  input  logic [5:0]   row_number,
  input  logic [1:0]   row_pass,
  input  logic         row_first,
  input  logic         row_last,
  input  logic         row_parity,
  input  logic [5:0]   row_beam_row,
  output logic         share_valid,
  output logic         share_first,
  output logic         share_last,
  output logic [5:0]   share_row,
  output logic         share_parity,
  output logic [5:0]   share_beam_row,
  output logic [447:0] share_dose
);

  // CONTROL
  // Every share port reads 0 in a cycle without a row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share_valid <= 1'b0;
    end else begin
      share_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && row_valid) begin
      share_first <= row_first;
      share_last <= row_last;
      share_row <= row_number;
      share_parity <= row_parity;
      share_beam_row <= row_beam_row;
    end else begin
      share_first <= 1'b0;
      share_last <= 1'b0;
      share_row <= 6'd0;
      share_parity <= 1'b0;
      share_beam_row <= 6'd0;
    end
  end

  // SPLITTERS
  for (genvar k = 0; k < 64; k++) begin : g_position
    // ECO 2 changes this constant to k mod 4, so keep one compare per position.
    localparam logic [1:0] REMAINDER_PASS = 2'd0;

    logic [7:0] dose;
    logic       remainder_taken;
    logic [6:0] share;

    assign dose = row_dose[8*k +: 8];
    assign remainder_taken = row_pass == REMAINDER_PASS;
    assign share = {1'b0, dose[7:2]} + (remainder_taken ? {5'd0, dose[1:0]} : 7'd0);

    always_ff @(posedge clk) begin
      if (rst_n && row_valid) begin
        share_dose[7*k +: 7] <= share;
      end else begin
        share_dose[7*k +: 7] <= 7'd0;
      end
    end
  end

endmodule
