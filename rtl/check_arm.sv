// Arms a module's assertions once its reset has been held for 16 cycles.
module check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // Until the reset pipeline reaches a partition its registers hold power-up
  // values, and a random start can put a short low pulse on the port
  // register, so only a reset held this long arms the checks. The count and
  // the flag start at zero in simulation; cells do not hold start values, and
  // the checks are not in the netlist.
  logic [3:0] held_q = 4'd0;
  logic       armed_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      held_q <= 4'd0;
    end else if (held_q != 4'd15) begin
      held_q <= held_q + 4'd1;
    end else begin
      armed_q <= 1'b1;
    end
  end

  assign armed = armed_q;

endmodule
