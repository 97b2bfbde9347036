module gram (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              start,
  input  logic [4:0]        beam_count,
  input  logic [23:0]       cfg_loading,
  output logic              ram_ce,
  output logic              ram_we,
  output logic [7:0]        ram_addr,
  output logic [63:0]       ram_wdata,
  input  logic [63:0]       ram_rdata,
  output logic              done,
  output logic signed [6:0] gram_shift
);

  localparam logic [7:0] GRAM_BASE = 8'd128;

  logic               running;
  logic [2:0]         row;
  logic [2:0]         column;
  logic [3:0]         slot;
  logic [3:0]         last_slot;
  logic [5:0]         pair;
  logic               issue;
  logic               write_now;
  logic               final_pair;
  logic [3:0]         slot_end;
  logic [3:0]         count_end;

  logic               valid_1;
  logic               first_1;
  logic               last_1;
  logic               diagonal_1;
  logic               final_1;
  logic [3:0]         slot_1;
  logic               valid_2;
  logic               first_2;
  logic               last_2;
  logic               diagonal_2;
  logic               final_2;
  logic [3:0]         slot_2;
  logic               valid_3;
  logic               first_3;
  logic               last_3;
  logic               diagonal_3;
  logic               final_3;
  logic               valid_4;
  logic               first_4;
  logic               last_4;
  logic               diagonal_4;
  logic               final_4;
  logic               diagonal_5;
  logic               final_5;
  logic               final_6;

  logic signed [11:0] row_re [16];
  logic signed [11:0] row_im [16];
  logic signed [11:0] own_re;
  logic signed [11:0] own_im;
  logic signed [11:0] other_re;
  logic signed [11:0] other_im;
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;
  logic signed [31:0] acc_re;
  logic signed [31:0] acc_im;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;
  logic [31:0]        diagonal_max;
  logic [4:0]         diagonal_top;
  logic               unit_busy;
  logic               unit_clock_enable;
  logic               unit_clk;

  // row i with itself, then with rows j > i
  assign count_end = (beam_count == 5'd0) ? 4'd15 : 4'(beam_count - 5'd1);
  assign slot_end = start ? count_end : last_slot;
  assign final_pair = (row == 3'd7) && (column == 3'd7) && (slot == slot_end);
  assign write_now = valid_4 && last_4;
  assign issue = (running || start) && !write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      row <= 3'd0;
      column <= 3'd0;
      slot <= 4'd0;
      last_slot <= 4'd15;
    end else begin
      if (start) begin
        last_slot <= count_end;
      end
      if (issue) begin
        if (final_pair) begin
          running <= 1'b0;
          row <= 3'd0;
          column <= 3'd0;
          slot <= 4'd0;
        end else begin
          running <= 1'b1;
          if (slot == slot_end) begin
            slot <= 4'd0;
            if (column == 3'd7) begin
              row <= row + 3'd1;
              column <= row + 3'd1;
            end else begin
              column <= column + 3'd1;
            end
          end else begin
            slot <= slot + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      final_1 <= 1'b0;
      final_2 <= 1'b0;
      final_3 <= 1'b0;
      final_4 <= 1'b0;
      final_5 <= 1'b0;
      final_6 <= 1'b0;
      done <= 1'b0;
    end else begin
      valid_1 <= issue;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      final_1 <= issue && final_pair;
      final_2 <= final_1;
      final_3 <= final_2;
      final_4 <= final_3;
      final_5 <= final_4;
      final_6 <= final_5;
      done <= final_6;
    end
  end

  // unit clock gate, open from start until the shift is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_busy <= 1'b0;
    end else if (start) begin
      unit_busy <= 1'b1;
    end else if (final_6) begin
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
    assert (!(rst_n && !unit_clock_enable && (running || valid_1 || valid_2 || valid_3 || valid_4 || final_6)))
      else $error("gram: pipeline stage loaded with its clock gate closed");
    assert (!(rst_n && unit_clock_enable && done))
      else $error("gram: clock gate open after done");
  end

  always_ff @(posedge unit_clk) begin
    first_1 <= (slot == 4'd0);
    last_1 <= (slot == slot_end);
    diagonal_1 <= (row == column);
    slot_1 <= slot;
    first_2 <= first_1;
    last_2 <= last_1;
    diagonal_2 <= diagonal_1;
    slot_2 <= slot_1;
    first_3 <= first_2;
    last_3 <= last_2;
    diagonal_3 <= diagonal_2;
    first_4 <= first_3;
    last_4 <= last_3;
    diagonal_4 <= diagonal_3;
    diagonal_5 <= valid_4 && last_4 && diagonal_4;
  end

  // row i held, row j read
  always_ff @(posedge unit_clk) begin
    if (valid_2) begin
      other_re <= ram_rdata[23:12];
      other_im <= ram_rdata[11:0];
      if (diagonal_2) begin
        own_re <= ram_rdata[23:12];
        own_im <= ram_rdata[11:0];
        row_re[slot_2] <= ram_rdata[23:12];
        row_im[slot_2] <= ram_rdata[11:0];
      end else begin
        own_re <= row_re[slot_2];
        own_im <= row_im[slot_2];
      end
    end
  end

  // H[i][s] conj(H[j][s])
  always_ff @(posedge unit_clk) begin
    product_re <= own_re * other_re + own_im * other_im;
    product_im <= own_im * other_re - own_re * other_im;
  end

  // no saturation: 16 products and the loading stay below 2^28
  always_comb begin
    if (first_4) begin
      sum_re = 32'(product_re) + (diagonal_4 ? {8'd0, cfg_loading} : 32'd0);
      sum_im = 32'(product_im);
    end else begin
      sum_re = acc_re + 32'(product_re);
      sum_im = acc_im + 32'(product_im);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (valid_4) begin
      acc_re <= sum_re;
      acc_im <= sum_im;
    end
  end

  // ram port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      pair <= 6'd0;
    end else begin
      ram_ce <= issue || write_now;
      ram_we <= write_now;
      if (write_now) begin
        pair <= final_4 ? 6'd0 : pair + 6'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (write_now) begin
      ram_addr <= GRAM_BASE + 8'(pair);
      ram_wdata <= {sum_re, sum_im};
    end else begin
      ram_addr <= {1'b0, column, slot};
    end
  end

  // largest diagonal and shift n
  always_ff @(posedge unit_clk) begin
    if (start) begin
      diagonal_max <= 32'd0;
    end else if (diagonal_5 && (acc_re > diagonal_max)) begin
      diagonal_max <= acc_re;
    end
  end

  always_comb begin
    diagonal_top = 5'd0;
    for (int b = 0; b < 32; b++) begin
      if (diagonal_max[b]) begin
        diagonal_top = 5'(b);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      gram_shift <= 7'sd0;
    end else if (final_6) begin
      gram_shift <= (diagonal_max == 32'd0) ? 7'sd0 : 7'sd29 - 7'(diagonal_top);
    end
  end

endmodule
