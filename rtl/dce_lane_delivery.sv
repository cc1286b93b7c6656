// Dose that one beamlet delivers for a limited command.
module dce_lane_delivery
  import dce_pkg::*;
(
  input  logic [1:0] state,
  input  logic [7:0] fraction,
  input  logic [7:0] command,
  output logic [7:0] delivered
);

  logic [7:0] weak_dose;

  assign weak_dose = 8'((16'(fraction) * 16'(command)) >> 8);

  always_comb begin
    case (state)
      STATE_GOOD:  delivered = command;
      STATE_DEAD:  delivered = 8'd0;
      STATE_STUCK: delivered = 8'd255;
      default:     delivered = weak_dose;
    endcase
  end

endmodule
