// Read rotator, which puts the banks' words back into row group order.
module dce_x_read_rotator (
  input  logic [511:0] read_data,
  input  logic [23:0]  rotation,    // column pair mod 8, one copy for each word
  output logic [511:0] rotated      // row group m mod 8 at [64m +: 64]
);

  for (genvar m = 0; m < 8; m++) begin : g_group
    logic [2:0] source;

    assign source = 3'(m) + rotation[3*m +: 3];
    assign rotated[64*m +: 64] = read_data[64*source +: 64];
  end

endmodule
