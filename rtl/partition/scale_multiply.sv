module scale_multiply (
  input  logic               clk,
  input  logic signed [31:0] operand_re,
  input  logic signed [31:0] operand_im,
  input  logic [16:0]        inverse,
  input  logic [4:0]         shift,
  output logic signed [31:0] result_re,
  output logic signed [31:0] result_im,
  output logic signed [23:0] factor_re,
  output logic signed [23:0] factor_im
);

  function automatic logic signed [31:0] limit_32(input logic signed [49:0] x);
    if (x > 50'sh7fff_ffff) begin
      return 32'sh7fff_ffff;
    end
    if (x < -50'sh8000_0000) begin
      return -32'sh8000_0000;
    end
    return x[31:0];
  endfunction

  function automatic logic signed [23:0] limit_24(input logic signed [35:0] x);
    if (x > 36'sh7f_ffff) begin
      return 24'sh7f_ffff;
    end
    if (x < -36'sh80_0000) begin
      return -24'sh80_0000;
    end
    return x[23:0];
  endfunction

  logic signed [31:0] held_re;
  logic signed [31:0] held_im;
  logic [16:0]        held_inverse_re;
  logic [16:0]        held_inverse_im;
  logic [4:0]         held_shift;
  logic signed [41:0] low_re;
  logic signed [41:0] low_im;
  logic signed [40:0] high_re;
  logic signed [40:0] high_im;
  logic [4:0]         partial_shift;
  logic signed [49:0] scaled_re;
  logic signed [49:0] scaled_im;
  logic [4:0]         scaled_shift;
  logic signed [49:0] shifted_re;
  logic signed [49:0] shifted_im;

  // free running, so a product leaves three cycles after its operands;
  // each component keeps its own copy of the reciprocal to halve the load on its bits
  always_ff @(posedge clk) begin
    held_re <= operand_re;
    held_im <= operand_im;
    held_inverse_re <= inverse;
    held_inverse_im <= inverse;
    held_shift <= shift;
  end

  // the reciprocal in two halves, then their sum
  always_ff @(posedge clk) begin
    low_re <= held_re * $signed({1'b0, held_inverse_re[8:0]});
    low_im <= held_im * $signed({1'b0, held_inverse_im[8:0]});
    high_re <= held_re * $signed({1'b0, held_inverse_re[16:9]});
    high_im <= held_im * $signed({1'b0, held_inverse_im[16:9]});
    partial_shift <= held_shift;
  end

  always_ff @(posedge clk) begin
    scaled_re <= (50'(high_re) <<< 9) + 50'(low_re);
    scaled_im <= (50'(high_im) <<< 9) + 50'(low_im);
    scaled_shift <= partial_shift;
  end

  // x r >> (p - 13) in 32 bits, and x r >> (p + 1) in 24 bits as 14 more
  assign shifted_re = scaled_re >>> scaled_shift;
  assign shifted_im = scaled_im >>> scaled_shift;
  assign result_re = limit_32(shifted_re);
  assign result_im = limit_32(shifted_im);
  assign factor_re = limit_24(shifted_re[49:14]);
  assign factor_im = limit_24(shifted_im[49:14]);

endmodule
