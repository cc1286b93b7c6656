// Memory-use check: a checker bound to the two-port register file model, run
// with the top testbench by make's check-memory-use (scripts/checks.mk). It
// names no signal inside the design, only the model's pins, and sign-off's
// bench, which may not reach inside the design, does not include it. The
// lanes' residual files and X's corner turn banks are told apart by instance
// path. Its state clears while the bench holds core_rst_n low, since the core
// reset starts the tile parity again at 0 and abandons the rows in flight.
//
// Residual files (the specification, Residual and spill). A lane addresses them at
// {tile parity, u}. The row's first pass reads no word, the later passes read the word
// that the pass before wrote, and the last pass writes none. So each file makes 192 reads
// and 192 writes in a window, in row order, and the window of the k-th read or write after
// a core reset has tile parity (k div 192) mod 2, starting at 0. A read of an address
// needs a write of it since its last read or the core reset.
//
// Corner turn banks (the specification, Corner turn). Each bank is read in every cycle
// of a window at {tile parity, m, n div 8}, so the k-th read after a core reset has tile
// parity (k div 256) mod 2. The first tile after a core reset is written at tile parity
// 0, and a parity is not written while a window reads it.
//
// Each instance prints its totals at the end ("regfile check: PATH kind reads N
// writes M"), which the make target reads, so a checker that did not run fails.
module dce_tb_regfile_check (
  input logic       rclk,
  input logic       ren_in,
  input logic [6:0] raddr_in,
  input logic       wclk,
  input logic       wen_in,
  input logic [6:0] waddr_in
);
  localparam int RESIDUAL_ACCESSES = 192;   // reads, and writes, of one file in a window
  localparam int BANK_READS = 256;          // reads of one bank in a window

  string path;
  bit residual;
  longint reads;                            // since the last core reset
  longint writes;
  bit written [128];                        // written since its last read or the core reset

  function automatic bit path_has(input string text);
    for (int index = 0; index + text.len() <= path.len(); index++) begin
      if (path.substr(index, index + text.len() - 1) == text) return 1'b1;
    end
    return 1'b0;
  endfunction

  longint total_reads;                      // over the whole run
  longint total_writes;

  function automatic void fail(input string message);
    $error("regfile check: %s", message);
  endfunction

  function automatic void restart();
    reads = 0;
    writes = 0;
    foreach (written[address]) written[address] = 1'b0;
  endfunction

  final begin
    $display("regfile check: %s %s reads %0d writes %0d", path, residual ? "residual" : "bank", total_reads, total_writes);
  end

  initial begin
    total_reads = 0;
    total_writes = 0;
    path = $sformatf("%m");
    residual = path_has("residual");
    restart();
    if (!residual && !path_has("bank")) fail($sformatf("register file %s is neither a residual file nor a bank", path));
  end

  // Both ports run on one clock in this design.
  always @(posedge rclk) begin
    if (dce_tb.core_rst_n !== 1'b1) begin
      restart();
    end else if (residual) begin
      if (wen_in === 1'b1) begin
        if (waddr_in[6] !== 1'(writes / RESIDUAL_ACCESSES)) begin
          fail($sformatf("%s: write %0d after the core reset at address %0d, expected tile parity %0d",
                                path, writes, waddr_in, (writes / RESIDUAL_ACCESSES) % 2));
        end
        written[waddr_in] = 1'b1;
        writes++;
        total_writes++;
      end
      if (ren_in === 1'b1) begin
        if (raddr_in[6] !== 1'(reads / RESIDUAL_ACCESSES)) begin
          fail($sformatf("%s: read %0d after the core reset at address %0d, expected tile parity %0d",
                                path, reads, raddr_in, (reads / RESIDUAL_ACCESSES) % 2));
        end
        if (!written[raddr_in]) begin
          fail($sformatf("%s: read of address %0d with no write since its last read or the core reset", path, raddr_in));
        end
        written[raddr_in] = 1'b0;
        reads++;
        total_reads++;
      end
    end else begin
      if (wen_in === 1'b1) begin
        if (writes == 0 && waddr_in[6] !== 1'b0) begin
          fail($sformatf("%s: first write after the core reset at address %0d, expected tile parity 0", path, waddr_in));
        end
        if (reads % BANK_READS != 0 && waddr_in[6] === 1'(reads / BANK_READS)) begin
          fail($sformatf("%s: write of address %0d while the window that reads tile parity %0d has made %0d of %0d reads",
                                path, waddr_in, waddr_in[6], reads % BANK_READS, BANK_READS));
        end
        writes++;
        total_writes++;
      end
      if (ren_in === 1'b1) begin
        if (raddr_in[6] !== 1'(reads / BANK_READS)) begin
          fail($sformatf("%s: read %0d after the core reset at address %0d, expected tile parity %0d",
                                path, reads, raddr_in, (reads / BANK_READS) % 2));
        end
        reads++;
        total_reads++;
      end
    end
  end
endmodule

bind fakeregfile_128x64 dce_tb_regfile_check u_bench_check (
  .rclk     (rclk),
  .ren_in   (ren_in),
  .raddr_in (raddr_in),
  .wclk     (wclk),
  .wen_in   (wen_in),
  .waddr_in (waddr_in)
);
