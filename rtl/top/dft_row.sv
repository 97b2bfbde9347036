module dft_row (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [191:0] in_data,
  input  logic [2:0]   in_user,
  input  logic [2:0]   in_row,
  input  logic [7:0]   in_rbg,
  output logic         out_valid,
  output logic [191:0] out_data,
  output logic [2:0]   out_user,
  output logic [2:0]   out_row,
  output logic [7:0]   out_rbg
);

  dft8 #(
    .TAG_WIDTH(14)
  ) u_dft8 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_tag({in_user, in_row, in_rbg}),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_tag({out_user, out_row, out_rbg})
  );

endmodule
