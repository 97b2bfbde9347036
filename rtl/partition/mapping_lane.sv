module mapping_lane (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic               first,
  input  logic               last,
  input  logic [2:0]         turn,
  input  logic signed [33:0] even_re,
  input  logic signed [33:0] even_im,
  input  logic signed [33:0] odd_re,
  input  logic signed [33:0] odd_im,
  output logic               result_valid,
  output logic [31:0]        result
);

  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic signed [33:0] term_re;
  logic signed [33:0] term_im;
  logic               negate_re;
  logic               negate_im;
  logic               sum_last;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  // rot(x, m): the odd or even product, then floor(m/2) quarter turns
  always_ff @(posedge datapath_clk) begin
    logic signed [33:0] p;
    logic signed [33:0] q;
    p = turn[0] ? odd_re : even_re;
    q = turn[0] ? odd_im : even_im;
    case (turn[2:1])
      2'd0: begin
        term_re <= p;
        term_im <= q;
        negate_re <= 1'b0;
        negate_im <= 1'b0;
      end
      2'd1: begin
        term_re <= q;
        term_im <= p;
        negate_re <= 1'b1;
        negate_im <= 1'b0;
      end
      2'd2: begin
        term_re <= p;
        term_im <= q;
        negate_re <= 1'b1;
        negate_im <= 1'b1;
      end
      default: begin
        term_re <= q;
        term_im <= p;
        negate_re <= 1'b0;
        negate_im <= 1'b1;
      end
    endcase
    term_first <= first;
    term_last <= last;
  end

  // negation folds into the accumulate as an inverted operand with carry in
  always_ff @(posedge datapath_clk) begin
    logic signed [39:0] base_re;
    logic signed [39:0] base_im;
    logic signed [39:0] add_re;
    logic signed [39:0] add_im;
    base_re = term_first ? 40'sd0 : sum_re;
    base_im = term_first ? 40'sd0 : sum_im;
    add_re = negate_re ? ~40'(term_re) : 40'(term_re);
    add_im = negate_im ? ~40'(term_im) : 40'(term_im);
    if (term_valid) begin
      sum_re <= base_re + add_re + 40'(negate_re);
      sum_im <= base_im + add_im + 40'(negate_im);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      term_valid <= valid;
      result_valid <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_last <= term_valid && term_last;
  end

  // sat_16((sum + 2^18) >> 19)
  function automatic logic [15:0] round_weight(input logic signed [39:0] value);
    logic signed [21:0] scaled;
    scaled = 22'(value >>> 19) + 22'(value[18]);
    if (scaled > 22'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -22'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  always_ff @(posedge datapath_clk) begin
    if (sum_last) begin
      result <= {round_weight(sum_re), round_weight(sum_im)};
    end
  end

endmodule
