module reciprocal (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] divisor,
  output logic        out_valid,
  output logic [16:0] inverse,
  output logic [4:0]  exponent
);

  logic [3:0]  valid;
  logic [4:0]  top;
  logic [31:0] aligned;
  logic [15:0] mantissa_1;
  logic [4:0]  exponent_1;
  logic [16:0] seed_lookup;
  logic [15:0] mantissa_2;
  logic [16:0] seed_2;
  logic [4:0]  exponent_2;
  logic [32:0] estimate;
  logic [16:0] seed_3;
  logic [17:0] error_3;
  logic [4:0]  exponent_3;
  logic [34:0] refined;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'd0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  // normalize to a 16-bit mantissa
  always_comb begin
    top = 5'd0;
    for (int b = 0; b < 32; b++) begin
      if (divisor[b]) begin
        top = 5'(b);
      end
    end
    aligned = divisor << (5'd31 - top);
  end

  always_ff @(posedge datapath_clk) begin
    mantissa_1 <= aligned[31:16];
    exponent_1 <= top;
  end

  // seed
  reciprocal_table u_table (
    .index(mantissa_1[14:8]),
    .seed(seed_lookup)
  );

  always_ff @(posedge datapath_clk) begin
    mantissa_2 <= mantissa_1;
    seed_2 <= seed_lookup;
    exponent_2 <= exponent_1;
  end

  // one Newton step
  assign estimate = mantissa_2 * seed_2;

  always_ff @(posedge datapath_clk) begin
    seed_3 <= seed_2;
    error_3 <= 18'h20000 - {1'b0, estimate[32:16]};
    exponent_3 <= exponent_2;
  end

  assign refined = seed_3 * error_3;

  always_ff @(posedge datapath_clk) begin
    inverse <= refined[32:16];
    exponent <= exponent_3;
  end

  assign out_valid = valid[3];

endmodule
