module normalize (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [4:0]   beam_count,
  input  logic [31:0]  y_max,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [63:0]  ram_wdata,
  input  logic [63:0]  ram_rdata,
  output logic         done,
  output logic         zero_norm,
  output logic [4:0]   norm_shift,
  output logic [135:0] norm_gain,
  output logic [39:0]  norm_exp,
  output logic [7:0]   norm_zero
);

  logic               running;
  logic               issue;
  logic [2:0]         user;
  logic [3:0]         slot;
  logic [3:0]         last_slot;
  logic [3:0]         count_end;
  logic [3:0]         slot_end;
  logic [4:0]         top;
  logic [4:0]         shift;

  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic               first_1;
  logic               first_2;
  logic               first_3;
  logic               last_1;
  logic               last_2;
  logic               last_3;
  logic               valid_4;
  logic               first_4;
  logic               last_4;
  logic               power_valid;

  logic signed [31:0] word_re;
  logic signed [31:0] word_im;
  logic signed [31:0] small_re;
  logic signed [31:0] small_im;
  logic signed [16:0] y_re;
  logic signed [16:0] y_im;
  logic signed [33:0] square_re;
  logic signed [33:0] square_im;
  logic [33:0]        energy;
  logic [37:0]        power;

  logic               result_valid;
  logic               result_zero;
  logic [16:0]        result_gain;
  logic [4:0]         result_exponent;
  logic [2:0]         result_user;

  logic               unit_busy;
  logic               unit_clock_enable;
  logic               unit_clk;

  assign count_end = (beam_count == 5'd0) ? 4'd15 : 4'(beam_count - 5'd1);
  assign slot_end = start ? count_end : last_slot;
  assign issue = running || start;

  // k = max(0, msb(maxY) - 15)
  always_comb begin
    top = 5'd0;
    for (int b = 0; b < 32; b++) begin
      if (y_max[b]) begin
        top = 5'(b);
      end
    end
    shift = (top > 5'd15) ? top - 5'd15 : 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      user <= 3'd0;
      slot <= 4'd0;
      last_slot <= 4'd15;
      norm_shift <= 5'd0;
    end else begin
      if (start) begin
        last_slot <= count_end;
        norm_shift <= shift;
      end
      if (issue) begin
        if (slot != slot_end) begin
          running <= 1'b1;
          slot <= slot + 4'd1;
        end else begin
          slot <= 4'd0;
          user <= user + 3'd1;
          running <= (user != 3'd7);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      ram_ce <= issue;
      valid_1 <= issue;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      power_valid <= valid_4 && last_4;
    end
  end

  // unit clock gate, open from start until the last user's gain is out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_busy <= 1'b0;
    end else if (start) begin
      unit_busy <= 1'b1;
    end else if (result_valid && result_user == 3'd7) begin
      unit_busy <= 1'b0;
    end
  end

  assign unit_clock_enable = start || unit_busy || !rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_mode(test_mode),
    .gated_clk(unit_clk)
  );

  always_ff @(posedge clk) begin
    assert (!(rst_n && !unit_clock_enable && (issue || valid_1 || valid_2 || valid_3 || valid_4 || power_valid
                                          || result_valid)))
      else $error("normalize: pipeline stage loaded with its clock gate closed");
    assert (!(rst_n && unit_clock_enable && done))
      else $error("normalize: clock gate open after done");
  end

  assign ram_we = 1'b0;
  assign ram_wdata = 64'd0;

  always_ff @(posedge unit_clk) begin
    ram_addr <= {1'b0, user, slot};
    first_1 <= (slot == 4'd0);
    last_1 <= (slot == slot_end);
    first_2 <= first_1;
    last_2 <= last_1;
    first_3 <= first_2;
    last_3 <= last_2;
    first_4 <= first_3;
    last_4 <= last_3;
  end

  // y = Y >> k, then |y|^2 summed over the slots
  assign word_re = ram_rdata[63:32];
  assign word_im = ram_rdata[31:0];
  assign small_re = word_re >>> norm_shift;
  assign small_im = word_im >>> norm_shift;

  always_ff @(posedge unit_clk) begin
    y_re <= small_re[16:0];
    y_im <= small_im[16:0];
  end

  assign square_re = y_re * y_re;
  assign square_im = y_im * y_im;

  always_ff @(posedge unit_clk) begin
    energy <= square_re + square_im;
  end

  always_ff @(posedge unit_clk) begin
    if (valid_4) begin
      power <= (first_4 ? 38'd0 : power) + 38'(energy);
    end
  end

  reciprocal_sqrt u_reciprocal_sqrt (
    .clk(clk),
    .datapath_clk(unit_clk),
    .rst_n(rst_n),
    .in_valid(power_valid),
    .power(power),
    .out_valid(result_valid),
    .out_zero(result_zero),
    .gain(result_gain),
    .exponent(result_exponent)
  );

  // results leave in user order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_user <= 3'd0;
      zero_norm <= 1'b0;
      done <= 1'b0;
      norm_gain <= 136'd0;
      norm_exp <= 40'd0;
      norm_zero <= 8'd0;
    end else begin
      zero_norm <= result_valid && result_zero;
      done <= result_valid && (result_user == 3'd7);
      if (start) begin
        result_user <= 3'd0;
      end else if (result_valid) begin
        result_user <= result_user + 3'd1;
        norm_zero[result_user] <= result_zero;
      end
      // constant slices: a variable-base part-select write is read wrongly by some tools
      for (int u = 0; u < 8; u++) begin
        if (!start && result_valid && result_user == 3'(u)) begin
          norm_gain[17 * u +: 17] <= result_gain;
          norm_exp[5 * u +: 5] <= result_exponent;
        end
      end
    end
  end

endmodule
