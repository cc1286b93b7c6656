// Eight corner turn banks of 128 words by 64 bits.
module dce_x_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read,
  input  logic [55:0]  read_address,    // 7 bits for each bank
  output logic [511:0] read_data,
  input  logic         write,
  input  logic [6:0]   write_address,
  input  logic [3:0]   write_select,
  input  logic [127:0] write_piece
);

  // WRITE MASK
  // Every bank writes the same raster row of its word, so one mask serves all.
  logic [63:0] write_mask;

  for (genvar q = 0; q < 4; q++) begin : g_mask
    assign write_mask[16*q +: 16] = {16{write_select[q]}};
  end

  // CHECKS
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [6:0] bank_read_address;

    assign bank_read_address = read_address[7*b +: 7];

    ram_regfile u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ren     (read),
      .raddr   (bank_read_address),
      .rdata   (read_data[64*b +: 64]),
      .wen     (write),
      .waddr   (write_address),
      .wdata   ({4{write_piece[16*b +: 16]}}),
      .wmask   (write_mask)
    );

    // ADDRESS COLLISION
    no_collision : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || scan_en !== 1'b0)
      !(read && write && bank_read_address == write_address));
  end

endmodule
