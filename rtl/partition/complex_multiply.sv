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

  logic               held_conj_a;
  logic               held_conj_b;
  logic signed [23:0] held_a_re;
  logic signed [23:0] held_a_im;
  logic signed [31:0] held_b_re;
  logic signed [31:0] held_b_im;
  logic signed [24:0] a_im_signed;
  logic signed [32:0] b_im_signed;
  logic signed [23:0] left_re;
  logic signed [24:0] left_im;
  logic signed [31:0] right_re;
  logic signed [25:0] sum_a;
  logic signed [33:0] difference_b;
  logic signed [33:0] sum_b;
  logic signed [45:0] shared_low;
  logic signed [44:0] shared_high;
  logic signed [46:0] im_low;
  logic signed [45:0] im_high;
  logic signed [46:0] re_low;
  logic signed [46:0] re_high;
  logic signed [59:0] sum_re;
  logic signed [59:0] sum_im;

  // free running, so each user takes its product four cycles after the operands
  always_ff @(posedge clk) begin
    held_conj_a <= conj_a;
    held_conj_b <= conj_b;
    held_a_re <= a_re;
    held_a_im <= a_im;
    held_b_re <= b_re;
    held_b_im <= b_im;
  end

  // three products: b_re (a_re + a_im), a_re (b_im - b_re), a_im (b_re + b_im)
  assign a_im_signed = held_conj_a ? -25'(held_a_im) : 25'(held_a_im);
  assign b_im_signed = held_conj_b ? -33'(held_b_im) : 33'(held_b_im);

  always_ff @(posedge clk) begin
    left_re <= held_a_re;
    left_im <= a_im_signed;
    right_re <= held_b_re;
    sum_a <= 26'(held_a_re) + 26'(a_im_signed);
    difference_b <= 34'(b_im_signed) - 34'(held_b_re);
    sum_b <= 34'(held_b_re) + 34'(b_im_signed);
  end

  // each product in two halves of its narrower factor, the lower half unsigned
  always_ff @(posedge clk) begin
    shared_low <= right_re * $signed({1'b0, sum_a[12:0]});
    shared_high <= right_re * $signed(sum_a[25:13]);
    im_low <= difference_b * $signed({1'b0, left_re[11:0]});
    im_high <= difference_b * $signed(left_re[23:12]);
    re_low <= sum_b * $signed({1'b0, left_im[11:0]});
    re_high <= sum_b * $signed(left_im[24:12]);
  end

  assign sum_re = (60'(shared_high) <<< 13) + 60'(shared_low) - (60'(re_high) <<< 12) - 60'(re_low);
  assign sum_im = (60'(shared_high) <<< 13) + 60'(shared_low) + (60'(im_high) <<< 12) + 60'(im_low);

  always_ff @(posedge clk) begin
    product_re <= sum_re[56:16];
    product_im <= sum_im[56:16];
  end

endmodule
