// Largest command a beamlet takes for its gain trim (Cmax).
module dce_lane_limit (
  input  logic [5:0] trim,
  output logic [7:0] limit
);

  // The table holds floor(255 * 64 / (64 + trim)) for the positive trims
  always_comb begin
    limit = 8'd255;
    for (int t = 1; t < 32; t++) begin
      if (trim == 6'(t)) begin
        limit = 8'((255 * 64) / (64 + t));
      end
    end
  end

endmodule
