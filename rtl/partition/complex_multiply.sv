module complex_multiply (
  input  logic               clk,
  input  logic               conj_a,
  input  logic               conj_b,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [31:0] b_re,
  input  logic signed [31:0] b_im,
  output logic signed [40:0] product_re,
  output logic signed [40:0] product_im
);

  logic signed [24:0] a_im_signed;
  logic signed [32:0] b_im_signed;
  logic signed [23:0] left_re;
  logic signed [24:0] left_im;
  logic signed [31:0] right_re;
  logic signed [25:0] sum_a;
  logic signed [33:0] difference_b;
  logic signed [33:0] sum_b;
  logic signed [57:0] shared;
  logic signed [57:0] im_correction;
  logic signed [58:0] re_correction;
  logic signed [59:0] sum_re;
  logic signed [59:0] sum_im;

  // three products: b_re (a_re + a_im), a_re (b_im - b_re), a_im (b_re + b_im)
  assign a_im_signed = conj_a ? -25'(a_im) : 25'(a_im);
  assign b_im_signed = conj_b ? -33'(b_im) : 33'(b_im);

  // free running, so each user takes its product three cycles after the operands
  always_ff @(posedge clk) begin
    left_re <= a_re;
    left_im <= a_im_signed;
    right_re <= b_re;
    sum_a <= 26'(a_re) + 26'(a_im_signed);
    difference_b <= 34'(b_im_signed) - 34'(b_re);
    sum_b <= 34'(b_re) + 34'(b_im_signed);
  end

  always_ff @(posedge clk) begin
    shared <= right_re * sum_a;
    im_correction <= left_re * difference_b;
    re_correction <= left_im * sum_b;
  end

  assign sum_re = 60'(shared) - 60'(re_correction);
  assign sum_im = 60'(shared) + 60'(im_correction);

  always_ff @(posedge clk) begin
    product_re <= sum_re[56:16];
    product_im <= sum_im[56:16];
  end

endmodule
