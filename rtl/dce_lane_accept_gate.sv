// Accept gate of one inbound word: the word where the pixel accepts it, else 0.
// One gate cell per bit. The module is kept whole by synthesis, so that the
// gate stands in the netlist as these cells and ECO 1 can move their enable
// (the specification, ECO provisions).
(* keep_hierarchy *)
module dce_lane_accept_gate
  import dce_pkg::*;
(
  input  logic                          accept,
  input  logic signed [SPILL_WIDTH-1:0] value,
  output logic signed [SPILL_WIDTH-1:0] accepted
);

  assign accepted = value & {SPILL_WIDTH{accept}};

endmodule
