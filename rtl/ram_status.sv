// Status RAM wrapper for one lane.
module ram_status (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic access_allowed;
  logic ram_clk;

  // No access during shift or reset, whatever state the flops hold
  assign access_allowed = rst_n & ~scan_en;

  // CLOCK GATE
  // The RAM is clocked in the cycles that access it, and throughout a reset,
  // in which its enables are low.
  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (ce | ~rst_n),
    .scan_en (scan_en),
    .gclk    (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce & access_allowed),
    .we_in   (we & access_allowed),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
