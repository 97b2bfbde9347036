module solver (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              bist_active,
  input  logic [63:0]       ram_rdata,
  input  logic              ldl_start,
  input  logic signed [6:0] gram_shift,
  input  logic [15:0]       cfg_floor,
  output logic              ldl_ram_ce,
  output logic              ldl_ram_we,
  output logic [7:0]        ldl_ram_addr,
  output logic [63:0]       ldl_ram_wdata,
  output logic              ldl_done,
  output logic              pivot_clamp,
  input  logic              substitution_start,
  input  logic [4:0]        beam_count,
  input  logic [3:0]        shift_h,
  output logic              substitution_ram_ce,
  output logic              substitution_ram_we,
  output logic [7:0]        substitution_ram_addr,
  output logic [63:0]       substitution_ram_wdata,
  output logic              substitution_done,
  output logic [31:0]       y_max
);

  localparam int GROUP = 2;
  localparam int STORE_BITS = 4;

  // factorization
  logic [4:0]         ldl_lower_read_index;
  logic               ldl_lower_write;
  logic [4:0]         ldl_lower_write_index;
  logic [23:0]        ldl_lower_write_re;
  logic [23:0]        ldl_lower_write_im;
  logic               ldl_column_write;
  logic [2:0]         ldl_column_write_index;
  logic [2:0]         ldl_column_read_index;
  logic [23:0]        ldl_multiply_a_re;
  logic [23:0]        ldl_multiply_a_im;
  logic [31:0]        ldl_multiply_b_re;
  logic [31:0]        ldl_multiply_b_im;
  logic [31:0]        ldl_base_re;
  logic [31:0]        ldl_base_im;
  logic               ldl_accumulate;
  logic               ldl_accumulate_first;
  logic [31:0]        ldl_scale_operand_re;
  logic [31:0]        ldl_scale_operand_im;
  logic [16:0]        ldl_scale_inverse;
  logic [4:0]         ldl_scale_shift;

  // substitution
  logic [4:0]         sub_lower_read_index;
  logic               sub_lower_write;
  logic [4:0]         sub_lower_write_index;
  logic [23:0]        sub_lower_write_re;
  logic [23:0]        sub_lower_write_im;
  logic               sub_vector_write;
  logic [STORE_BITS-1:0] sub_vector_write_index;
  logic [STORE_BITS-1:0] sub_operand_read_index;
  logic [STORE_BITS-1:0] sub_pivot_read_index;
  logic               sub_multiply_conj;
  logic [23:0]        sub_multiply_a_re;
  logic [23:0]        sub_multiply_a_im;
  logic [31:0]        sub_multiply_b_re;
  logic [31:0]        sub_multiply_b_im;
  logic [31:0]        sub_base_re;
  logic [31:0]        sub_base_im;
  logic [3:0]         sub_base_shift;
  logic               sub_base_direct;
  logic               sub_accumulate;
  logic               sub_accumulate_first;
  logic [31:0]        sub_scale_operand_re;
  logic [31:0]        sub_scale_operand_im;
  logic [16:0]        sub_scale_inverse;
  logic [4:0]         sub_scale_shift;

  // shared
  logic               substituting;
  logic signed [23:0] lower_re [32];
  logic signed [23:0] lower_im [32];
  logic [4:0]         lower_read_index;
  logic signed [23:0] lower_read_re;
  logic signed [23:0] lower_read_im;
  logic               lower_write;
  logic [4:0]         lower_write_index;
  logic signed [23:0] lower_write_re;
  logic signed [23:0] lower_write_im;
  logic signed [31:0] vector_re [GROUP*8];
  logic signed [31:0] vector_im [GROUP*8];
  logic               vector_write;
  logic [STORE_BITS-1:0] vector_write_index;
  logic [STORE_BITS-1:0] pivot_read_index;
  logic signed [31:0] operand_read_re;
  logic signed [31:0] operand_read_im;
  logic signed [31:0] pivot_read_re;
  logic signed [31:0] pivot_read_im;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic signed [31:0] result_re;
  logic signed [31:0] result_im;
  logic signed [31:0] scaled_re;
  logic signed [31:0] scaled_im;
  logic signed [23:0] factor_re;
  logic signed [23:0] factor_im;
  logic               ldl_busy;
  logic               substitution_busy;
  logic               unit_clock_enable;
  logic               unit_clk;

  // the two phases never overlap, so the last start chooses the owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      substituting <= 1'b0;
    end else if (substitution_start) begin
      substituting <= 1'b1;
    end else if (ldl_start) begin
      substituting <= 1'b0;
    end
  end

  // unit clock gate, open from each start until that unit's last write; BIST keeps it closed
  assign unit_clock_enable = (ldl_start || substitution_start || ldl_busy || substitution_busy) && !bist_active
                             || !rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_mode(test_mode),
    .gated_clk(unit_clk)
  );

  ldl u_ldl (
    .clk(clk),
    .datapath_clk(unit_clk),
    .rst_n(rst_n),
    .start(ldl_start),
    .gram_shift(gram_shift),
    .cfg_floor(cfg_floor),
    .ram_ce(ldl_ram_ce),
    .ram_we(ldl_ram_we),
    .ram_addr(ldl_ram_addr),
    .ram_wdata(ldl_ram_wdata),
    .ram_rdata(ram_rdata),
    .done(ldl_done),
    .busy(ldl_busy),
    .pivot_clamp(pivot_clamp),
    .lower_read_index(ldl_lower_read_index),
    .lower_read_re(lower_read_re),
    .lower_read_im(lower_read_im),
    .lower_write(ldl_lower_write),
    .lower_write_index(ldl_lower_write_index),
    .lower_write_re(ldl_lower_write_re),
    .lower_write_im(ldl_lower_write_im),
    .column_write(ldl_column_write),
    .column_write_index(ldl_column_write_index),
    .column_read_index(ldl_column_read_index),
    .column_read_re(pivot_read_re),
    .column_read_im(pivot_read_im),
    .multiply_a_re(ldl_multiply_a_re),
    .multiply_a_im(ldl_multiply_a_im),
    .multiply_b_re(ldl_multiply_b_re),
    .multiply_b_im(ldl_multiply_b_im),
    .base_re(ldl_base_re),
    .base_im(ldl_base_im),
    .accumulate(ldl_accumulate),
    .accumulate_first(ldl_accumulate_first),
    .acc_re(acc_re),
    .result_re(result_re),
    .result_im(result_im),
    .scale_operand_re(ldl_scale_operand_re),
    .scale_operand_im(ldl_scale_operand_im),
    .scale_inverse(ldl_scale_inverse),
    .scale_shift(ldl_scale_shift),
    .factor_re(factor_re),
    .factor_im(factor_im)
  );

  substitution #(
    .GROUP(GROUP)
  ) u_substitution (
    .clk(clk),
    .datapath_clk(unit_clk),
    .rst_n(rst_n),
    .start(substitution_start),
    .beam_count(beam_count),
    .shift_h(shift_h),
    .ram_ce(substitution_ram_ce),
    .ram_we(substitution_ram_we),
    .ram_addr(substitution_ram_addr),
    .ram_wdata(substitution_ram_wdata),
    .ram_rdata(ram_rdata),
    .done(substitution_done),
    .busy(substitution_busy),
    .y_max(y_max),
    .lower_read_index(sub_lower_read_index),
    .lower_read_re(lower_read_re),
    .lower_read_im(lower_read_im),
    .lower_write(sub_lower_write),
    .lower_write_index(sub_lower_write_index),
    .lower_write_re(sub_lower_write_re),
    .lower_write_im(sub_lower_write_im),
    .vector_write(sub_vector_write),
    .vector_write_index(sub_vector_write_index),
    .operand_read_index(sub_operand_read_index),
    .operand_read_re(operand_read_re),
    .operand_read_im(operand_read_im),
    .pivot_read_index(sub_pivot_read_index),
    .pivot_read_re(pivot_read_re),
    .pivot_read_im(pivot_read_im),
    .multiply_conj(sub_multiply_conj),
    .multiply_a_re(sub_multiply_a_re),
    .multiply_a_im(sub_multiply_a_im),
    .multiply_b_re(sub_multiply_b_re),
    .multiply_b_im(sub_multiply_b_im),
    .base_re(sub_base_re),
    .base_im(sub_base_im),
    .base_shift(sub_base_shift),
    .base_direct(sub_base_direct),
    .accumulate(sub_accumulate),
    .accumulate_first(sub_accumulate_first),
    .result_re(result_re),
    .result_im(result_im),
    .scale_operand_re(sub_scale_operand_re),
    .scale_operand_im(sub_scale_operand_im),
    .scale_inverse(sub_scale_inverse),
    .scale_shift(sub_scale_shift)
  );

  // L, written by the factorization and by the substitution's own load
  assign lower_write = substituting ? sub_lower_write : ldl_lower_write;
  assign lower_write_index = substituting ? sub_lower_write_index : ldl_lower_write_index;
  assign lower_read_index = substituting ? sub_lower_read_index : ldl_lower_read_index;

  assign lower_write_re = substituting ? sub_lower_write_re : ldl_lower_write_re;
  assign lower_write_im = substituting ? sub_lower_write_im : ldl_lower_write_im;

  // each entry of both stores has its own clock gate behind the unit gate, in place of an enable on
  // every bit; the gates are open during reset as everywhere else
  for (genvar e = 0; e < 28; e++) begin : g_lower
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk(unit_clk),
      .enable((lower_write && (lower_write_index == 5'(e))) || !rst_n),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic signed [23:0] stored_re;
    logic signed [23:0] stored_im;

    always_ff @(posedge entry_clk) begin
      stored_re <= lower_write_re;
      stored_im <= lower_write_im;
    end

    assign lower_re[e] = stored_re;
    assign lower_im[e] = stored_im;
  end

  // indices 28 to 31 read zero, so that every index reads a defined value
  for (genvar e = 28; e < 32; e++) begin : g_lower_spare
    assign lower_re[e] = 24'sd0;
    assign lower_im[e] = 24'sd0;
  end

  assign lower_read_re = lower_re[lower_read_index];
  assign lower_read_im = lower_im[lower_read_index];

  // column N[i][j] of the factorization, or Z and Y of the slots in flight
  assign vector_write = substituting ? sub_vector_write : ldl_column_write;
  assign vector_write_index = substituting ? sub_vector_write_index : STORE_BITS'(ldl_column_write_index);
  assign pivot_read_index = substituting ? sub_pivot_read_index : STORE_BITS'(ldl_column_read_index);

  for (genvar e = 0; e < GROUP * 8; e++) begin : g_vector
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk(unit_clk),
      .enable((vector_write && (vector_write_index == STORE_BITS'(e))) || !rst_n),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic signed [31:0] stored_re;
    logic signed [31:0] stored_im;

    always_ff @(posedge entry_clk) begin
      stored_re <= result_re;
      stored_im <= result_im;
    end

    assign vector_re[e] = stored_re;
    assign vector_im[e] = stored_im;
  end

  assign operand_read_re = vector_re[sub_operand_read_index];
  assign operand_read_im = vector_im[sub_operand_read_index];
  assign pivot_read_re = vector_re[pivot_read_index];
  assign pivot_read_im = vector_im[pivot_read_index];

  // complex multiply-accumulate
  multiply_accumulate u_multiply_accumulate (
    .clk(unit_clk),
    .conj_a(substituting && sub_multiply_conj),
    .conj_b(!substituting),
    .a_re(substituting ? sub_multiply_a_re : ldl_multiply_a_re),
    .a_im(substituting ? sub_multiply_a_im : ldl_multiply_a_im),
    .b_re(substituting ? sub_multiply_b_re : ldl_multiply_b_re),
    .b_im(substituting ? sub_multiply_b_im : ldl_multiply_b_im),
    .base_re(substituting ? sub_base_re : ldl_base_re),
    .base_im(substituting ? sub_base_im : ldl_base_im),
    .base_shift(substituting ? 7'(sub_base_shift) : gram_shift),
    .base_conj(!substituting),
    .base_direct(substituting && sub_base_direct),
    .direct_re(scaled_re),
    .direct_im(scaled_im),
    .accumulate(substituting ? sub_accumulate : ldl_accumulate),
    .first(substituting ? sub_accumulate_first : ldl_accumulate_first),
    .acc_re(acc_re),
    .acc_im(acc_im),
    .result_re(result_re),
    .result_im(result_im)
  );

  // scaling by a reciprocal
  scale_multiply u_scale_multiply (
    .clk(unit_clk),
    .operand_re(substituting ? sub_scale_operand_re : ldl_scale_operand_re),
    .operand_im(substituting ? sub_scale_operand_im : ldl_scale_operand_im),
    .inverse(substituting ? sub_scale_inverse : ldl_scale_inverse),
    .shift(substituting ? sub_scale_shift : ldl_scale_shift),
    .result_re(scaled_re),
    .result_im(scaled_im),
    .factor_re(factor_re),
    .factor_im(factor_im)
  );

  always_ff @(posedge clk) begin
    assert (!(rst_n && !unit_clock_enable && (ldl_accumulate || sub_accumulate || lower_write || vector_write
                                          || ldl_ram_ce || substitution_ram_ce)))
      else $error("solver: datapath stage loaded with its clock gate closed");
    assert (!(rst_n && unit_clock_enable && (ldl_done || substitution_done)))
      else $error("solver: clock gate open after done");
  end

endmodule
