// Behavioural model of the 64 x 256 single-port SRAM macro.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  logic         armed;

  // ACCESS
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // CHECKS
  // The checks start after the first edge with the macro deselected, so
  // that power-up and reset states of the driving logic are not reported.
  initial armed = 1'b0;

  always @(posedge clk) begin
    if (ce_in === 1'b0 && we_in === 1'b0) begin
      armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (armed && $isunknown(ce_in)) begin
      $error("%m: unknown chip enable");
    end
    if (armed && ce_in !== 1'b0 && $isunknown({we_in, addr_in})) begin
      $error("%m: unknown write enable or address during an access");
    end
  end

endmodule
