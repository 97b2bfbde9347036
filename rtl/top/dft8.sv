module dft8 #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 in_valid,
  input  logic [191:0]         in_data,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [191:0]         out_data,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // 2^16 / sqrt(2) = 46341, one shifted row of the odd sum for each set bit
  localparam int ROOT_HALF_SHIFTS [0:6] = '{15, 13, 12, 10, 8, 2, 0};

  // The product rows are added in carry-save form in stage 4, which also
  // resolves the carry out of the bits below SPLIT. Stage 5 adds the rest.
  localparam int SPLIT = 15;
  localparam int UPPER = 32 - SPLIT;

  logic [4:0]                 valid_pipe;
  logic                       unit_clock_enable;
  logic                       stage_clk;
  logic [TAG_WIDTH-1:0]       tag_pipe [0:4];

  logic signed [12:0]         in_re [0:7];
  logic signed [12:0]         in_im [0:7];
  logic signed [12:0]         s1_sum_re [0:3];
  logic signed [12:0]         s1_sum_im [0:3];
  logic signed [12:0]         s1_diff_re [0:3];
  logic signed [12:0]         s1_diff_im [0:3];
  logic signed [13:0]         s2_even_re [0:3];
  logic signed [13:0]         s2_even_im [0:3];
  logic signed [13:0]         s2_odd_re [0:3];
  logic signed [13:0]         s2_odd_im [0:3];

  logic signed [15:0]         even_re [0:7];
  logic signed [15:0]         even_im [0:7];
  logic signed [15:0]         odd_re [0:7];
  logic signed [15:0]         odd_im [0:7];
  logic signed [15:0]         s3_even_re [0:7];
  logic signed [15:0]         s3_even_im [0:7];
  logic signed [15:0]         s3_odd_re [0:7];
  logic signed [15:0]         s3_odd_im [0:7];

  logic [31:0]                sum_re [0:7];
  logic [31:0]                sum_im [0:7];
  logic [31:0]                carry_re [0:7];
  logic [31:0]                carry_im [0:7];
  logic [SPLIT:0]             low_re [0:7];
  logic [SPLIT:0]             low_im [0:7];
  logic [UPPER-1:0]           s4_sum_re [0:7];
  logic [UPPER-1:0]           s4_sum_im [0:7];
  logic [UPPER-1:0]           s4_carry_re [0:7];
  logic [UPPER-1:0]           s4_carry_im [0:7];
  logic                       s4_low_carry_re [0:7];
  logic                       s4_low_carry_im [0:7];
  logic [11:0]                s4_beam_re [0:7];
  logic [11:0]                s4_beam_im [0:7];

  logic [UPPER-1:0]           upper_re [0:7];
  logic [UPPER-1:0]           upper_im [0:7];
  logic [11:0]                beam_re [0:7];
  logic [11:0]                beam_im [0:7];

  // one 3:2 compression, carry row above sum row
  // The rows wrap at 2^32, which is exact since every total stays within
  // +-2^31.
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // bits 31:19 of a total, limited to 12 bits
  function automatic logic [11:0] saturate(input logic [12:0] value);
    if (value[12] == value[11]) begin
      return value[11:0];
    end else if (value[12]) begin
      return 12'h800;
    end else begin
      return 12'h7ff;
    end
  endfunction

  // valid and tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], in_valid};
    end
  end

  // stage clock
  // The stages load only while a beat is at the input or in stages 1 to 4. valid_pipe stays on the free
  // clock, since it must see the next beat arrive.
  assign unit_clock_enable = in_valid || valid_pipe[3:0] != 4'd0 || !rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_mode(test_mode),
    .gated_clk(stage_clk)
  );

  // gate checks
  always_ff @(posedge clk) begin
    assert (!(rst_n && !unit_clock_enable && (in_valid || valid_pipe[3:0] != 4'd0)))
      else $error("%m: a beat reached a stage behind the closed clock gate");
    assert (!(rst_n && unit_clock_enable && !in_valid && valid_pipe[3:0] == 4'd0))
      else $error("%m: clock gate open with no beat in the pipeline");
  end

  always_ff @(posedge stage_clk) begin
    tag_pipe[0] <= in_tag;
    for (int i = 1; i < 5; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  assign out_valid = valid_pipe[4];
  assign out_tag = tag_pipe[4];

  // stage 1: columns c and c+4 turn alike for even k and half a turn apart
  // for odd k
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      in_re[c] = 13'(signed'(in_data[24*c+12 +: 12]));
      in_im[c] = 13'(signed'(in_data[24*c +: 12]));
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int c = 0; c < 4; c++) begin
      s1_sum_re[c] <= in_re[c] + in_re[c+4];
      s1_sum_im[c] <= in_im[c] + in_im[c+4];
      s1_diff_re[c] <= in_re[c] - in_re[c+4];
      s1_diff_im[c] <= in_im[c] - in_im[c+4];
    end
  end

  // stage 2: sums c and c+2 turn alike for k = 0, 4 and half a turn apart
  // for k = 2, 6
  // s2_even_* holds, for c = 0, 1, both of them (slot c for k = 0, 4 and
  // slot c+2 for k = 2, 6). s2_odd_* holds the differences of c = 0, 2 as
  // they are and, for c = 1, 3, their (re - im, re + im) pre-sum of the odd
  // turns.
  always_ff @(posedge stage_clk) begin
    for (int c = 0; c < 2; c++) begin
      s2_even_re[c] <= 14'(s1_sum_re[c]) + 14'(s1_sum_re[c+2]);
      s2_even_im[c] <= 14'(s1_sum_im[c]) + 14'(s1_sum_im[c+2]);
      s2_even_re[c+2] <= 14'(s1_sum_re[c]) - 14'(s1_sum_re[c+2]);
      s2_even_im[c+2] <= 14'(s1_sum_im[c]) - 14'(s1_sum_im[c+2]);
    end
    for (int c = 0; c < 4; c++) begin
      if (c % 2 == 0) begin
        s2_odd_re[c] <= 14'(s1_diff_re[c]);
        s2_odd_im[c] <= 14'(s1_diff_im[c]);
      end else begin
        s2_odd_re[c] <= 14'(s1_diff_re[c]) - 14'(s1_diff_im[c]);
        s2_odd_im[c] <= 14'(s1_diff_re[c]) + 14'(s1_diff_im[c]);
      end
    end
  end

  // stage 3: the rotated butterfly outputs, two for each sum
  // Even multiples of 45 degrees land in the even sums, odd ones in the odd
  // sums, which are scaled once in stage 4. The rounding constant 2^18
  // enters the even sums as 4 x 2^16. All four sums stay within +-16388.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      even_re[k] = 16'sd4;
      even_im[k] = 16'sd4;
      odd_re[k] = '0;
      odd_im[k] = '0;
      for (int c = 0; c < 4; c++) begin
        automatic int turn = (8 - ((c * k) % 8)) % 8;
        automatic logic signed [15:0] half_re;
        automatic logic signed [15:0] half_im;
        if (k % 2 == 0) begin
          half_re = 16'(s2_even_re[(k % 4 == 0) ? c : c + 2]);
          half_im = 16'(s2_even_im[(k % 4 == 0) ? c : c + 2]);
        end else begin
          half_re = 16'(s2_odd_re[c]);
          half_im = 16'(s2_odd_im[c]);
        end
        if (k % 2 == 1 || c < 2) begin
          case (turn)
            0: begin
              even_re[k] = even_re[k] + half_re;
              even_im[k] = even_im[k] + half_im;
            end
            2: begin
              even_re[k] = even_re[k] - half_im;
              even_im[k] = even_im[k] + half_re;
            end
            4: begin
              even_re[k] = even_re[k] - half_re;
              even_im[k] = even_im[k] - half_im;
            end
            6: begin
              even_re[k] = even_re[k] + half_im;
              even_im[k] = even_im[k] - half_re;
            end
            // odd turns, from the (re - im, re + im) pre-sum
            1: begin
              odd_re[k] = odd_re[k] + half_re;
              odd_im[k] = odd_im[k] + half_im;
            end
            3: begin
              odd_re[k] = odd_re[k] - half_im;
              odd_im[k] = odd_im[k] + half_re;
            end
            5: begin
              odd_re[k] = odd_re[k] - half_re;
              odd_im[k] = odd_im[k] - half_im;
            end
            default: begin
              odd_re[k] = odd_re[k] + half_im;
              odd_im[k] = odd_im[k] - half_re;
            end
          endcase
        end
      end
    end
  end

  // even k has no odd columns
  always_ff @(posedge stage_clk) begin
    for (int k = 0; k < 8; k++) begin
      s3_even_re[k] <= even_re[k];
      s3_even_im[k] <= even_im[k];
      if (k % 2 == 1) begin
        s3_odd_re[k] <= odd_re[k];
        s3_odd_im[k] <= odd_im[k];
      end
    end
  end

  // stage 4: even sum x 2^16 plus odd sum x 46341, in carry-save form
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      automatic logic [31:0] row_re [0:7];
      automatic logic [31:0] row_im [0:7];
      automatic logic [63:0] level_re [0:5];
      automatic logic [63:0] level_im [0:5];

      row_re[0] = 32'(s3_even_re[k]) <<< 16;
      row_im[0] = 32'(s3_even_im[k]) <<< 16;
      for (int j = 0; j < 7; j++) begin
        row_re[j+1] = 32'(s3_odd_re[k]) <<< ROOT_HALF_SHIFTS[j];
        row_im[j+1] = 32'(s3_odd_im[k]) <<< ROOT_HALF_SHIFTS[j];
      end

      // eight rows to two in four levels
      level_re[0] = compress(row_re[0], row_re[1], row_re[2]);
      level_re[1] = compress(row_re[3], row_re[4], row_re[5]);
      level_re[2] = compress(level_re[0][31:0], level_re[0][63:32], level_re[1][31:0]);
      level_re[3] = compress(level_re[1][63:32], row_re[6], row_re[7]);
      level_re[4] = compress(level_re[2][31:0], level_re[2][63:32], level_re[3][31:0]);
      level_re[5] = compress(level_re[4][31:0], level_re[4][63:32], level_re[3][63:32]);
      level_im[0] = compress(row_im[0], row_im[1], row_im[2]);
      level_im[1] = compress(row_im[3], row_im[4], row_im[5]);
      level_im[2] = compress(level_im[0][31:0], level_im[0][63:32], level_im[1][31:0]);
      level_im[3] = compress(level_im[1][63:32], row_im[6], row_im[7]);
      level_im[4] = compress(level_im[2][31:0], level_im[2][63:32], level_im[3][31:0]);
      level_im[5] = compress(level_im[4][31:0], level_im[4][63:32], level_im[3][63:32]);

      sum_re[k] = level_re[5][31:0];
      carry_re[k] = level_re[5][63:32];
      sum_im[k] = level_im[5][31:0];
      carry_im[k] = level_im[5][63:32];
      low_re[k] = (SPLIT + 1)'(sum_re[k][SPLIT-1:0]) + (SPLIT + 1)'(carry_re[k][SPLIT-1:0]);
      low_im[k] = (SPLIT + 1)'(sum_im[k][SPLIT-1:0]) + (SPLIT + 1)'(carry_im[k][SPLIT-1:0]);
    end
  end

  // even k needs no product and is final here
  always_ff @(posedge stage_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (k % 2 == 1) begin
        s4_sum_re[k] <= sum_re[k][31:SPLIT];
        s4_sum_im[k] <= sum_im[k][31:SPLIT];
        s4_carry_re[k] <= carry_re[k][31:SPLIT];
        s4_carry_im[k] <= carry_im[k][31:SPLIT];
        s4_low_carry_re[k] <= low_re[k][SPLIT];
        s4_low_carry_im[k] <= low_im[k][SPLIT];
      end else begin
        s4_beam_re[k] <= saturate(s3_even_re[k][15:3]);
        s4_beam_im[k] <= saturate(s3_even_im[k][15:3]);
      end
    end
  end

  // stage 5: upper bits of the total, divide by 2^19 and saturate
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      upper_re[k] = '0;
      upper_im[k] = '0;
      if (k % 2 == 1) begin
        upper_re[k] = s4_sum_re[k] + s4_carry_re[k] + UPPER'(s4_low_carry_re[k]);
        upper_im[k] = s4_sum_im[k] + s4_carry_im[k] + UPPER'(s4_low_carry_im[k]);
        beam_re[k] = saturate(upper_re[k][UPPER-1:19-SPLIT]);
        beam_im[k] = saturate(upper_im[k][UPPER-1:19-SPLIT]);
      end else begin
        beam_re[k] = s4_beam_re[k];
        beam_im[k] = s4_beam_im[k];
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int k = 0; k < 8; k++) begin
      out_data[24*k+12 +: 12] <= beam_re[k];
      out_data[24*k +: 12] <= beam_im[k];
    end
  end

endmodule
