module multiply_accumulate (
  input  logic               clk,
  input  logic               conj_a,
  input  logic               conj_b,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [31:0] b_re,
  input  logic signed [31:0] b_im,
  input  logic signed [31:0] base_re,
  input  logic signed [31:0] base_im,
  input  logic signed [6:0]  base_shift,
  input  logic               base_conj,
  input  logic               base_direct,
  input  logic signed [31:0] direct_re,
  input  logic signed [31:0] direct_im,
  input  logic               accumulate,
  input  logic               first,
  output logic signed [39:0] acc_re,
  output logic signed [39:0] acc_im,
  output logic signed [31:0] result_re,
  output logic signed [31:0] result_im
);

  // shift, then conjugate; the order matters only for a negative shift
  function automatic logic signed [39:0] scale_base(input logic signed [31:0] x, input logic negate,
                                                    input logic signed [6:0] shift);
    logic signed [39:0] wide;
    if (shift < 0) begin
      wide = 40'(x) >>> (7'd0 - 7'(shift));
    end else begin
      wide = 40'(x) <<< 7'(shift);
    end
    return negate ? -wide : wide;
  endfunction

  function automatic logic signed [39:0] subtract_40(input logic signed [39:0] a, input logic signed [40:0] b);
    logic signed [41:0] difference;
    difference = 42'(a) - 42'(b);
    if (difference > 42'sh7f_ffff_ffff) begin
      return 40'sh7f_ffff_ffff;
    end
    if (difference < -42'sh80_0000_0000) begin
      return -40'sh80_0000_0000;
    end
    return difference[39:0];
  endfunction

  function automatic logic signed [31:0] limit_32(input logic signed [39:0] x);
    if (x > 40'sh00_7fff_ffff) begin
      return 32'sh7fff_ffff;
    end
    if (x < -40'sh00_8000_0000) begin
      return -32'sh8000_0000;
    end
    return x[31:0];
  endfunction

  logic signed [40:0] term_re;
  logic signed [40:0] term_im;
  logic signed [39:0] shifted_re;
  logic signed [39:0] shifted_im;
  logic signed [39:0] start_re;
  logic signed [39:0] start_im;
  logic signed [39:0] from_re;
  logic signed [39:0] from_im;
  logic               accumulate_re;
  logic               accumulate_im;
  logic               first_re;
  logic               first_im;

  complex_multiply u_multiply (
    .clk(clk),
    .conj_a(conj_a),
    .conj_b(conj_b),
    .a_re(a_re),
    .a_im(a_im),
    .b_re(b_re),
    .b_im(b_im),
    .product_re(term_re),
    .product_im(term_im)
  );

  // start value, taken two cycles ahead of the first term; a direct value
  // comes one cycle later, from the scaling multiplier, and skips the shifter
  always_ff @(posedge clk) begin
    shifted_re <= scale_base(base_re, 1'b0, base_shift);
    shifted_im <= scale_base(base_im, base_conj, base_shift);
  end

  always_ff @(posedge clk) begin
    if (base_direct) begin
      start_re <= 40'(direct_re);
      start_im <= 40'(direct_im);
    end else begin
      start_re <= shifted_re;
      start_im <= shifted_im;
    end
  end

  // the controls come a cycle ahead and are held here, a copy for each component,
  // so that the choice between the two units stays off the accumulator path
  always_ff @(posedge clk) begin
    accumulate_re <= accumulate;
    accumulate_im <= accumulate;
    first_re <= first;
    first_im <= first;
  end

  assign from_re = first_re ? start_re : acc_re;
  assign from_im = first_im ? start_im : acc_im;

  always_ff @(posedge clk) begin
    if (accumulate_re) begin
      acc_re <= subtract_40(from_re, term_re);
    end
    if (accumulate_im) begin
      acc_im <= subtract_40(from_im, term_im);
    end
  end

  assign result_re = limit_32(acc_re);
  assign result_im = limit_32(acc_im);

endmodule
