// Staging of the two reads of a slot into exposure rows.
module dce_x_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read,
  input  logic         read_phase,
  input  logic [2:0]   read_rotation,
  input  logic [5:0]   read_row,
  input  logic [1:0]   read_pass,
  input  logic         read_first,
  input  logic         read_last,
  input  logic         read_parity,
  input  logic [5:0]   read_beam_row,
  output logic [23:0]  data_rotation,     // rotation of the words now out of the banks
  input  logic [511:0] rotated,
  output logic         row_valid,
  output logic [511:0] row_dose,          // dose of position k at [8k +: 8]
  output logic [5:0]   row_number,
  output logic [1:0]   row_pass,
  output logic         row_first,
  output logic         row_last,
  output logic         row_parity,
  output logic [5:0]   row_beam_row,
  output logic         busy
);

  // CONTROL PIPELINE
  // Stage 2 matches the bank data, stage 3 the row being formed and stage 4
  // the row register.
  logic        valid_2;
  logic        phase_2;
  logic [23:0] rotation_2;    // one copy for each word of the rotator
  logic [5:0]  row_2;
  logic [1:0]  pass_2;
  logic        first_2;
  logic        last_2;
  logic        parity_2;
  logic [5:0]  beam_row_2;
  logic        valid_3;
  logic [7:0]  phase_3;       // one copy for each four positions of a half row
  logic [5:0]  row_3;
  logic [1:0]  pass_3;
  logic        first_3;
  logic        last_3;
  logic        parity_3;
  logic [5:0]  beam_row_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      valid_2 <= read;
      valid_3 <= valid_2;
      row_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    phase_2 <= read_phase;
    rotation_2 <= {8{read_rotation}};
    row_2 <= read_row;
    pass_2 <= read_pass;
    first_2 <= read_first;
    last_2 <= read_last;
    parity_2 <= read_parity;
    beam_row_2 <= read_beam_row;
    phase_3 <= {8{phase_2}};
    row_3 <= row_2;
    pass_3 <= pass_2;
    first_3 <= first_2;
    last_3 <= last_2;
    parity_3 <= parity_2;
    beam_row_3 <= beam_row_2;
    row_number <= row_3;
    row_pass <= pass_3;
    row_first <= first_3;
    row_last <= last_3;
    row_parity <= parity_3;
    row_beam_row <= beam_row_3;
  end

  assign data_rotation = rotation_2;
  assign busy = valid_2 | valid_3 | row_valid;

  // FIRST READ AND ODD HALF OF THE SECOND
  // The first read brings positions 0 to 31 of both rows. The odd row's
  // bytes of the second read wait one cycle behind the even row.
  logic [511:0] first_read;
  logic [255:0] second_odd;

  always_ff @(posedge clk) begin
    if (valid_2 && !phase_2) begin
      first_read <= rotated;
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_second
    always_ff @(posedge clk) begin
      if (valid_2 && phase_2) begin
        second_odd[8*k +: 8] <= rotated[16*k + 8 +: 8];
      end
    end
  end

  // ROW REGISTER
  // Position k lies in word k div 4 at bits 16 (k mod 4) for the even row
  // and 8 above that for the odd row.
  for (genvar k = 0; k < 32; k++) begin : g_row
    always_ff @(posedge clk) begin
      if (valid_3) begin
        if (!phase_3[k / 4]) begin
          row_dose[8*k +: 8] <= first_read[16*k +: 8];
          row_dose[8*(k + 32) +: 8] <= rotated[16*k +: 8];
        end else begin
          row_dose[8*k +: 8] <= first_read[16*k + 8 +: 8];
          row_dose[8*(k + 32) +: 8] <= second_odd[8*k +: 8];
        end
      end
    end
  end

endmodule
