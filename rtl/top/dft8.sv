module dft8 #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [191:0]         in_data,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [191:0]         out_data,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // 2^16 / sqrt(2) = 46341 = 181 x 2^8 + 5
  localparam logic signed [9:0] ROOT_HALF_UPPER = 10'sd181;
  localparam logic signed [9:0] ROOT_HALF_LOWER = 10'sd5;

  logic [4:0]                 valid_pipe;
  logic [TAG_WIDTH-1:0]       tag_pipe [0:4];

  logic signed [11:0]         in_re [0:7];
  logic signed [11:0]         in_im [0:7];

  logic signed [12:0]         s1_re [0:7];
  logic signed [12:0]         s1_im [0:7];
  logic signed [12:0]         s1_diff [0:7];
  logic signed [12:0]         s1_sum [0:7];

  logic signed [17:0]         even_re_lo [0:7];
  logic signed [17:0]         even_im_lo [0:7];
  logic signed [17:0]         odd_re_lo [0:7];
  logic signed [17:0]         odd_im_lo [0:7];
  logic signed [17:0]         even_re_hi [0:7];
  logic signed [17:0]         even_im_hi [0:7];
  logic signed [17:0]         odd_re_hi [0:7];
  logic signed [17:0]         odd_im_hi [0:7];
  logic signed [17:0]         s2_even_re_lo [0:7];
  logic signed [17:0]         s2_even_im_lo [0:7];
  logic signed [17:0]         s2_odd_re_lo [0:7];
  logic signed [17:0]         s2_odd_im_lo [0:7];
  logic signed [17:0]         s2_even_re_hi [0:7];
  logic signed [17:0]         s2_even_im_hi [0:7];
  logic signed [17:0]         s2_odd_re_hi [0:7];
  logic signed [17:0]         s2_odd_im_hi [0:7];

  logic signed [15:0]         s3_even_re [0:7];
  logic signed [15:0]         s3_even_im [0:7];
  logic signed [15:0]         s3_odd_re [0:7];
  logic signed [15:0]         s3_odd_im [0:7];

  logic signed [26:0]         s4_upper_re [0:7];
  logic signed [26:0]         s4_upper_im [0:7];
  logic signed [19:0]         s4_lower_re [0:7];
  logic signed [19:0]         s4_lower_im [0:7];

  logic signed [39:0]         total_re [0:7];
  logic signed [39:0]         total_im [0:7];
  logic signed [20:0]         scaled_re [0:7];
  logic signed [20:0]         scaled_im [0:7];
  logic signed [11:0]         result_re [0:7];
  logic signed [11:0]         result_im [0:7];

  // valid and tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int i = 1; i < 5; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  assign out_valid = valid_pipe[4];
  assign out_tag = tag_pipe[4];

  // stage 1: operands and the 45 degree pre-sums
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      in_re[c] = in_data[24*c+12 +: 12];
      in_im[c] = in_data[24*c +: 12];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      s1_re[c] <= 13'(in_re[c]);
      s1_im[c] <= 13'(in_im[c]);
      s1_diff[c] <= 13'(in_re[c]) - 13'(in_im[c]);
      s1_sum[c] <= 13'(in_re[c]) + 13'(in_im[c]);
    end
  end

  // stage 2: half sums over columns 0-3 and 4-7
  // Even multiples of 45 degrees need no multiply and land in the even sums.
  // Odd multiples are summed as (a-b, a+b) and scaled once in stage 4.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      even_re_lo[k] = '0;
      even_im_lo[k] = '0;
      odd_re_lo[k] = '0;
      odd_im_lo[k] = '0;
      even_re_hi[k] = '0;
      even_im_hi[k] = '0;
      odd_re_hi[k] = '0;
      odd_im_hi[k] = '0;
      for (int c = 0; c < 8; c++) begin
        automatic int turn = (8 - ((c * k) % 8)) % 8;
        automatic logic signed [17:0] p;
        automatic logic signed [17:0] q;
        automatic logic signed [17:0] rot_re;
        automatic logic signed [17:0] rot_im;
        if (turn % 2 == 0) begin
          p = 18'(s1_re[c]);
          q = 18'(s1_im[c]);
        end else begin
          p = 18'(s1_diff[c]);
          q = 18'(s1_sum[c]);
        end
        case (turn / 2)
          0: begin
            rot_re = p;
            rot_im = q;
          end
          1: begin
            rot_re = -q;
            rot_im = p;
          end
          2: begin
            rot_re = -p;
            rot_im = -q;
          end
          default: begin
            rot_re = q;
            rot_im = -p;
          end
        endcase
        if (turn % 2 == 0) begin
          if (c < 4) begin
            even_re_lo[k] = even_re_lo[k] + rot_re;
            even_im_lo[k] = even_im_lo[k] + rot_im;
          end else begin
            even_re_hi[k] = even_re_hi[k] + rot_re;
            even_im_hi[k] = even_im_hi[k] + rot_im;
          end
        end else begin
          if (c < 4) begin
            odd_re_lo[k] = odd_re_lo[k] + rot_re;
            odd_im_lo[k] = odd_im_lo[k] + rot_im;
          end else begin
            odd_re_hi[k] = odd_re_hi[k] + rot_re;
            odd_im_hi[k] = odd_im_hi[k] + rot_im;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      s2_even_re_lo[k] <= even_re_lo[k];
      s2_even_im_lo[k] <= even_im_lo[k];
      s2_odd_re_lo[k] <= odd_re_lo[k];
      s2_odd_im_lo[k] <= odd_im_lo[k];
      s2_even_re_hi[k] <= even_re_hi[k];
      s2_even_im_hi[k] <= even_im_hi[k];
      s2_odd_re_hi[k] <= odd_re_hi[k];
      s2_odd_im_hi[k] <= odd_im_hi[k];
    end
  end

  // stage 3: full sums
  // The rounding constant 2^18 enters the even sums as 4 x 2^16. Both sums
  // stay within +-16388, so 16 bits hold them and keep the multiply narrow.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      s3_even_re[k] <= 16'(s2_even_re_lo[k] + s2_even_re_hi[k] + 18'sd4);
      s3_even_im[k] <= 16'(s2_even_im_lo[k] + s2_even_im_hi[k] + 18'sd4);
      s3_odd_re[k] <= 16'(s2_odd_re_lo[k] + s2_odd_re_hi[k]);
      s3_odd_im[k] <= 16'(s2_odd_im_lo[k] + s2_odd_im_hi[k]);
    end
  end

  // stage 4: odd sums times 2^16 / sqrt(2), in two parts
  // The upper part carries the even sum, 2^8 below its final weight.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      s4_upper_re[k] <= (27'(s3_even_re[k]) <<< 8) + 27'(s3_odd_re[k]) * 27'(ROOT_HALF_UPPER);
      s4_upper_im[k] <= (27'(s3_even_im[k]) <<< 8) + 27'(s3_odd_im[k]) * 27'(ROOT_HALF_UPPER);
      s4_lower_re[k] <= 20'(s3_odd_re[k]) * 20'(ROOT_HALF_LOWER);
      s4_lower_im[k] <= 20'(s3_odd_im[k]) * 20'(ROOT_HALF_LOWER);
    end
  end

  // stage 5: round, divide by 8 and saturate
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      total_re[k] = (40'(s4_upper_re[k]) <<< 8) + 40'(s4_lower_re[k]);
      total_im[k] = (40'(s4_upper_im[k]) <<< 8) + 40'(s4_lower_im[k]);
      scaled_re[k] = 21'(total_re[k] >>> 19);
      scaled_im[k] = 21'(total_im[k] >>> 19);
      if (scaled_re[k] > 21'sd2047) begin
        result_re[k] = 12'sd2047;
      end else if (scaled_re[k] < -21'sd2048) begin
        result_re[k] = -12'sd2048;
      end else begin
        result_re[k] = 12'(scaled_re[k]);
      end
      if (scaled_im[k] > 21'sd2047) begin
        result_im[k] = 12'sd2047;
      end else if (scaled_im[k] < -21'sd2048) begin
        result_im[k] = -12'sd2048;
      end else begin
        result_im[k] = 12'(scaled_im[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      out_data[24*k+12 +: 12] <= result_re[k];
      out_data[24*k +: 12] <= result_im[k];
    end
  end

endmodule
