module reciprocal_sqrt (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [37:0] power,
  output logic        out_valid,
  output logic        out_zero,
  output logic [16:0] gain,
  output logic [4:0]  exponent
);

  logic [4:0]  valid;
  logic [5:0]  top;
  logic [37:0] aligned;
  logic [31:0] mantissa_1;
  logic [4:0]  exponent_1;
  logic        zero_1;
  logic [15:0] seed_lookup;
  logic [31:0] mantissa_2;
  logic [15:0] seed_2;
  logic [4:0]  exponent_2;
  logic        zero_2;
  logic [31:0] square;
  logic [31:0] mantissa_3;
  logic [15:0] seed_3;
  logic [16:0] square_3;
  logic [4:0]  exponent_3;
  logic        zero_3;
  logic [48:0] product;
  logic [15:0] seed_4;
  logic [16:0] factor_4;
  logic [4:0]  exponent_4;
  logic        zero_4;
  logic [32:0] refined;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 5'd0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  // normalize to [2^30, 2^32) with an even exponent
  always_comb begin
    top = 6'd0;
    for (int b = 0; b < 38; b++) begin
      if (power[b]) begin
        top = 6'(b);
      end
    end
    aligned = power << (6'd37 - top);
  end

  always_ff @(posedge datapath_clk) begin
    if (top[0]) begin
      mantissa_1 <= aligned[37:6];
    end else begin
      mantissa_1 <= {1'b0, aligned[37:7]};
    end
    exponent_1 <= top[5:1];
    zero_1 <= (power == 38'd0);
  end

  // seed
  rsqrt_table u_table (
    .index(mantissa_1[31:25]),
    .seed(seed_lookup)
  );

  always_ff @(posedge datapath_clk) begin
    mantissa_2 <= mantissa_1;
    seed_2 <= seed_lookup;
    exponent_2 <= exponent_1;
    zero_2 <= zero_1;
  end

  // one Newton step
  assign square = seed_2 * seed_2;

  always_ff @(posedge datapath_clk) begin
    mantissa_3 <= mantissa_2;
    seed_3 <= seed_2;
    square_3 <= square[31:15];
    exponent_3 <= exponent_2;
    zero_3 <= zero_2;
  end

  assign product = mantissa_3 * square_3;

  always_ff @(posedge datapath_clk) begin
    seed_4 <= seed_3;
    factor_4 <= 17'd98304 - product[48:32];
    exponent_4 <= exponent_3;
    zero_4 <= zero_3;
  end

  assign refined = seed_4 * factor_4;

  always_ff @(posedge datapath_clk) begin
    if (zero_4) begin
      gain <= 17'd0;
      exponent <= 5'd0;
    end else begin
      gain <= refined[32:16];
      exponent <= exponent_4;
    end
    out_zero <= zero_4;
  end

  assign out_valid = valid[4];

endmodule
