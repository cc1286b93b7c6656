// Write rotator, which turns a beat's column pairs onto the corner turn banks.
module dce_x_write_rotator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic         write_load,
  input  logic [6:0]   write_address,
  input  logic [1:0]   write_quarter,
  input  logic [23:0]  write_rotation,      // one copy for each bank
  input  logic [127:0] write_data,
  output logic         bank_write,
  output logic [6:0]   bank_write_address,
  output logic [3:0]   bank_write_select,   // one-hot raster row within the word
  output logic [127:0] bank_write_piece     // 16 bits for each bank
);

  // ROTATION
  // Column pair q of the beat goes to bank (q + rotation) mod 8.
  logic [127:0] rotated;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0] source;

    assign source = 3'(b) - write_rotation[3*b +: 3];
    assign rotated[16*b +: 16] = write_data[16*source +: 16];
  end

  // BANK REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
    end else begin
      bank_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      bank_write_address <= write_address;
      bank_write_select <= 4'b0001 << write_quarter;
      bank_write_piece <= rotated;
    end
  end

endmodule
