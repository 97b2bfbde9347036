module ldl (
  input  logic              clk,
  input  logic              datapath_clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic signed [6:0] gram_shift,
  input  logic [15:0]       cfg_floor,
  output logic              ram_ce,
  output logic              ram_we,
  output logic [7:0]        ram_addr,
  output logic [63:0]       ram_wdata,
  input  logic [63:0]       ram_rdata,
  output logic              done,
  output logic              busy,
  output logic              pivot_clamp,
  output logic [4:0]        lower_read_index,
  input  logic [23:0]       lower_read_re,
  input  logic [23:0]       lower_read_im,
  output logic              lower_write,
  output logic [4:0]        lower_write_index,
  output logic [23:0]       lower_write_re,
  output logic [23:0]       lower_write_im,
  output logic              column_write,
  output logic [2:0]        column_write_index,
  output logic [2:0]        column_read_index,
  input  logic [31:0]       column_read_re,
  input  logic [31:0]       column_read_im,
  output logic [23:0]       multiply_a_re,
  output logic [23:0]       multiply_a_im,
  output logic [31:0]       multiply_b_re,
  output logic [31:0]       multiply_b_im,
  output logic [31:0]       base_re,
  output logic [31:0]       base_im,
  output logic              accumulate,
  output logic              accumulate_first,
  input  logic [39:0]       acc_re,
  input  logic [31:0]       result_re,
  input  logic [31:0]       result_im,
  output logic [31:0]       scale_operand_re,
  output logic [31:0]       scale_operand_im,
  output logic [16:0]       scale_inverse,
  output logic [4:0]        scale_shift,
  input  logic signed [23:0] factor_re,
  input  logic signed [23:0] factor_im
);

  // scratch words: G, then the working store with L, V and {D, p, r}
  localparam logic [7:0] GRAM_BASE = 8'd128;
  localparam logic [7:0] LOWER_BASE = 8'd164;
  localparam logic [7:0] PRODUCT_BASE = 8'd192;
  localparam logic [7:0] PIVOT_BASE = 8'd220;

  // triangle indexes
  function automatic logic [4:0] lower_index(input logic [2:0] i, input logic [2:0] k);
    logic [4:0] offset;
    case (i)
      3'd2: offset = 5'd1;
      3'd3: offset = 5'd3;
      3'd4: offset = 5'd6;
      3'd5: offset = 5'd10;
      3'd6: offset = 5'd15;
      3'd7: offset = 5'd21;
      default: offset = 5'd0;
    endcase
    return offset + 5'(k);
  endfunction

  function automatic logic [5:0] upper_index(input logic [2:0] i, input logic [2:0] j);
    logic [5:0] offset;
    case (i)
      3'd1: offset = 6'd8;
      3'd2: offset = 6'd15;
      3'd3: offset = 6'd21;
      3'd4: offset = 6'd26;
      3'd5: offset = 6'd30;
      3'd6: offset = 6'd33;
      3'd7: offset = 6'd35;
      default: offset = 6'd0;
    endcase
    return offset + 6'(j) - 6'(i);
  endfunction

  // readiness of the factors in the shared stores, V in the working store
  // 32 bits, so that an index past 27 (a dummy term) reads zero
  logic [31:0]        lower_ready;
  logic [31:0]        product_ready;
  logic [7:1]         port_busy;
  logic [15:1]        port_held;

  // column j runs entry j+1 ahead of the pivot entry j, so N[j+1][j] is ready
  // when the first scaling of the column starts
  logic               mac_busy;
  logic [2:0]         mac_column;
  logic [2:0]         mac_position;
  logic [2:0]         mac_row;
  logic [2:0]         mac_term;
  logic               mac_pivot;
  logic               mac_column_end;
  logic               mac_first;
  logic               mac_last;
  logic               mac_dummy;
  logic [4:0]         mac_lower;
  logic [4:0]         mac_product;
  logic               lower_coming;
  logic               mac_ready;
  logic               mac_fetch;

  logic               valid_a;
  logic               valid_b;
  logic               dummy_a;
  logic               dummy_b;
  logic               first_a;
  logic               first_b;
  logic               last_a;
  logic               last_b;
  logic [2:0]         row_a;
  logic [2:0]         row_b;
  logic [2:0]         column_a;
  logic [2:0]         column_b;
  logic [4:0]         lower_a;
  logic [4:0]         lower_b;
  logic               bypass_hit;

  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic               valid_4;
  logic               valid_5;
  logic               first_1;
  logic               first_2;
  logic               first_3;
  logic               last_1;
  logic               last_2;
  logic               last_3;
  logic               last_4;
  logic               last_5;
  logic [2:0]         row_1;
  logic [2:0]         row_2;
  logic [2:0]         row_3;
  logic [2:0]         row_4;
  logic [2:0]         row_5;
  logic [2:0]         column_1;
  logic [2:0]         column_2;
  logic [2:0]         column_3;
  logic [2:0]         column_4;
  logic [2:0]         column_5;

  logic signed [31:0] entry_re;
  logic signed [31:0] entry_im;
  logic               entry_final;
  logic               entry_pivot;

  // pivot and reciprocal
  logic [29:0]        pivot_floor;
  logic signed [39:0] floor_wide;
  logic               below_floor;
  logic               clamp_valid;
  logic [31:0]        clamp_pivot;
  logic [31:0]        pivot_hold;
  logic               inverse_valid;
  logic [16:0]        inverse;
  logic [4:0]         inverse_exponent;
  logic               inverse_full;

  // scaling engine
  logic               scale_busy;
  logic               scale_take;
  logic [2:0]         scale_next_column;
  logic [2:0]         scale_column;
  logic [3:0]         scale_row;
  logic [2:0]         current_column;
  logic [3:0]         current_row;
  logic [4:0]         current_index;
  logic               current_pivot_item;
  logic               scale_active;
  logic               scale_issue;
  logic [16:0]        column_inverse;
  logic [4:0]         column_exponent;
  logic [31:0]        column_pivot;

  logic               scale_valid_1;
  logic               pivot_item_1;
  logic [4:0]         index_1;
  logic [2:0]         scale_column_1;
  logic [4:0]         exponent_1;
  logic [16:0]        inverse_1;
  logic [31:0]        pivot_1;
  logic               scale_valid_2;
  logic               pivot_item_2;
  logic [4:0]         index_2;
  logic [2:0]         scale_column_2;
  logic [4:0]         exponent_2;
  logic [16:0]        inverse_2;
  logic [31:0]        pivot_2;
  logic               scale_valid_3;
  logic               pivot_item_3;
  logic [4:0]         index_3;
  logic [2:0]         scale_column_3;
  logic [4:0]         exponent_3;
  logic [16:0]        inverse_3;
  logic [31:0]        pivot_3;
  logic               finish_4;

  assign pivot_floor = (cfg_floor == 16'd0) ? 30'h4000 : {cfg_floor, 14'd0};
  assign floor_wide = {10'd0, pivot_floor};

  // term fetch, two cycles ahead of the multiply
  always_comb begin
    if (mac_column == 3'd7) begin
      mac_row = 3'd7;
    end else if (mac_position == 3'd0) begin
      mac_row = mac_column + 3'd1;
    end else if (mac_position == 3'd1) begin
      mac_row = mac_column;
    end else begin
      mac_row = mac_column + mac_position;
    end
  end

  assign mac_pivot = (mac_row == mac_column);
  assign mac_column_end = (mac_column + mac_position == 3'd7) && ((mac_position != 3'd0) || (mac_column == 3'd7));
  assign mac_dummy = (mac_column == 3'd0);
  assign mac_first = (mac_term == 3'd0);
  assign mac_last = mac_dummy || (mac_term == mac_column - 3'd1);
  assign mac_lower = lower_index(mac_row, mac_term);
  assign mac_product = lower_index(mac_column, mac_term);

  // an L issued to the scaling engine before now reaches the multiplier in time
  assign lower_coming = lower_ready[mac_lower]
                        || (scale_valid_3 && !pivot_item_3 && (index_3 == mac_lower))
                        || (scale_valid_2 && !pivot_item_2 && (index_2 == mac_lower))
                        || (scale_valid_1 && !pivot_item_1 && (index_1 == mac_lower));
  assign mac_ready = mac_dummy || (lower_coming && product_ready[mac_product]);

  // slots: V read one cycle after the fetch, G read three, V write eight
  assign mac_fetch = mac_busy && mac_ready
                     && !(!mac_dummy && (port_busy[1] || port_held[1]))
                     && !(mac_first && (port_busy[3] || port_held[3]))
                     && !(mac_last && !mac_pivot && port_held[8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_busy <= 1'b0;
      mac_column <= 3'd0;
      mac_position <= 3'd0;
      mac_term <= 3'd0;
    end else if (start) begin
      mac_busy <= 1'b1;
      mac_column <= 3'd0;
      mac_position <= 3'd0;
      mac_term <= 3'd0;
    end else if (mac_fetch) begin
      if (!mac_last) begin
        mac_term <= mac_term + 3'd1;
      end else begin
        mac_term <= 3'd0;
        if (!mac_column_end) begin
          mac_position <= mac_position + 3'd1;
        end else if (mac_column != 3'd7) begin
          mac_position <= 3'd0;
          mac_column <= mac_column + 3'd1;
        end else begin
          mac_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_busy <= 7'd0;
    end else begin
      port_busy[1] <= port_busy[2];
      port_busy[2] <= port_busy[3] || (mac_fetch && mac_first);
      port_busy[3] <= port_busy[4] || scale_issue;
      port_busy[4] <= port_busy[5];
      port_busy[5] <= port_busy[6];
      port_busy[6] <= port_busy[7];
      port_busy[7] <= mac_fetch && mac_last && !mac_pivot;
    end
  end

  // keep the first scaling write of a column off the port schedule of later terms,
  // so the pivot recurrence never waits for the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_held <= 15'd0;
    end else begin
      port_held <= {mac_fetch && mac_last && mac_pivot, port_held[15:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_a <= mac_fetch;
      valid_b <= valid_a;
      valid_1 <= valid_b;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge datapath_clk) begin
    dummy_a <= mac_dummy;
    first_a <= mac_first;
    last_a <= mac_last;
    row_a <= mac_row;
    column_a <= mac_column;
    lower_a <= mac_lower;
    dummy_b <= dummy_a;
    first_b <= first_a;
    last_b <= last_a;
    row_b <= row_a;
    column_b <= column_a;
    lower_b <= lower_a;
    first_1 <= first_b;
    last_1 <= last_b;
    row_1 <= row_b;
    column_1 <= column_b;
    first_2 <= first_1;
    last_2 <= last_1;
    row_2 <= row_1;
    column_2 <= column_1;
    first_3 <= first_2;
    last_3 <= last_2;
    row_3 <= row_2;
    column_3 <= column_2;
    last_4 <= last_3;
    row_4 <= row_3;
    column_4 <= column_3;
    last_5 <= last_4;
    row_5 <= row_4;
    column_5 <= column_4;
  end

  // operands: V[j][k] from the read, L[i][k] from the store or the scaling engine
  assign bypass_hit = scale_valid_3 && !pivot_item_3 && (index_3 == lower_b);
  assign lower_read_index = lower_b;

  always_comb begin
    if (dummy_b) begin
      multiply_a_re = 24'd0;
      multiply_a_im = 24'd0;
      multiply_b_re = 32'd0;
      multiply_b_im = 32'd0;
    end else begin
      if (bypass_hit) begin
        multiply_a_re = factor_re;
        multiply_a_im = factor_im;
      end else begin
        multiply_a_re = lower_read_re;
        multiply_a_im = lower_read_im;
      end
      multiply_b_re = ram_rdata[63:32];
      multiply_b_im = ram_rdata[31:0];
    end
  end

  // L[i][k] conj(V[j][k]) >> 16, from G'[i][j] = conj(G[j][i]) 2^n
  assign base_re = ram_rdata[63:32];
  assign base_im = ram_rdata[31:0];
  // accumulator controls, a cycle ahead of their term
  assign accumulate = valid_3;
  assign accumulate_first = first_3;

  assign entry_re = result_re;
  assign entry_im = result_im;
  assign entry_final = valid_5 && last_5;
  assign entry_pivot = entry_final && (row_5 == column_5);

  // N[i][j] waits here for its scaling, V[i][j] = N[i][j] goes to the RAM
  assign column_write = entry_final && !entry_pivot;
  assign column_write_index = row_5;

  always_ff @(posedge clk) begin
    if (start) begin
      product_ready <= 32'd0;
    end else if (entry_final && !entry_pivot) begin
      product_ready[lower_index(row_5, column_5)] <= 1'b1;
    end
  end

  // D[j] = Re N[j][j], raised to the floor
  assign below_floor = ($signed(acc_re) < floor_wide);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
      pivot_clamp <= 1'b0;
    end else begin
      clamp_valid <= entry_pivot;
      pivot_clamp <= entry_pivot && below_floor;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (entry_pivot) begin
      if (below_floor) begin
        clamp_pivot <= 32'(pivot_floor);
      end else if ($signed(acc_re) > 40'sh00_7fff_ffff) begin
        clamp_pivot <= 32'h7fff_ffff;
      end else begin
        clamp_pivot <= acc_re[31:0];
      end
    end
    if (clamp_valid) begin
      pivot_hold <= clamp_pivot;
    end
  end

  reciprocal u_reciprocal (
    .clk(clk),
    .datapath_clk(datapath_clk),
    .rst_n(rst_n),
    .in_valid(clamp_valid),
    .divisor(clamp_pivot),
    .out_valid(inverse_valid),
    .inverse(inverse),
    .exponent(inverse_exponent)
  );

  // a result that finds the scaling engine busy waits here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_full <= 1'b0;
    end else if (start) begin
      inverse_full <= 1'b0;
    end else if (inverse_valid) begin
      inverse_full <= scale_busy;
    end else if (scale_take) begin
      inverse_full <= 1'b0;
    end
  end

  // items i = j+1..7, then the pivot word as row 8
  assign scale_take = (inverse_valid || inverse_full) && !scale_busy;
  assign scale_active = scale_busy || inverse_valid || inverse_full;
  assign current_column = scale_busy ? scale_column : scale_next_column;
  assign current_row = scale_busy ? scale_row : 4'(scale_next_column) + 4'd1;
  assign current_pivot_item = current_row[3];
  assign current_index = lower_index(current_row[2:0], current_column);
  assign scale_issue = scale_active && !port_busy[4] && (current_pivot_item || product_ready[current_index]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_busy <= 1'b0;
      scale_next_column <= 3'd0;
      scale_column <= 3'd0;
      scale_row <= 4'd0;
    end else if (start) begin
      scale_busy <= 1'b0;
      scale_next_column <= 3'd0;
    end else begin
      if (scale_take) begin
        scale_next_column <= scale_next_column + 3'd1;
        scale_column <= scale_next_column;
      end
      if (scale_issue) begin
        scale_busy <= !current_pivot_item;
        scale_row <= current_row + 4'd1;
      end else if (scale_take) begin
        scale_busy <= 1'b1;
        scale_row <= current_row;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (scale_take) begin
      column_inverse <= inverse;
      column_exponent <= inverse_exponent;
      column_pivot <= pivot_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid_1 <= 1'b0;
      scale_valid_2 <= 1'b0;
      scale_valid_3 <= 1'b0;
      finish_4 <= 1'b0;
      done <= 1'b0;
    end else begin
      scale_valid_1 <= scale_issue;
      scale_valid_2 <= scale_valid_1;
      scale_valid_3 <= scale_valid_2;
      finish_4 <= scale_valid_3 && pivot_item_3 && (scale_column_3 == 3'd7);
      done <= finish_4;
    end
  end

  // open for the datapath from start until the last pivot word is loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finish_4) begin
      busy <= 1'b0;
    end
  end

  // the scaling multiplier takes N[i][j] r_j in the cycle of the issue; p is at
  // least 14, because every pivot is at least the floor
  assign column_read_index = current_row[2:0];
  assign scale_operand_re = column_read_re;
  assign scale_operand_im = column_read_im;
  assign scale_inverse = scale_take ? inverse : column_inverse;
  assign scale_shift = (scale_take ? inverse_exponent : column_exponent) - 5'd13;

  always_ff @(posedge datapath_clk) begin
    pivot_item_1 <= current_pivot_item;
    index_1 <= current_index;
    scale_column_1 <= current_column;
    exponent_1 <= scale_take ? inverse_exponent : column_exponent;
    inverse_1 <= scale_inverse;
    pivot_1 <= scale_take ? pivot_hold : column_pivot;
  end

  // first multiply by r_j, seven cycles after the last accumulate of D[j]
  always_ff @(posedge datapath_clk) begin
    pivot_item_2 <= pivot_item_1;
    index_2 <= index_1;
    scale_column_2 <= scale_column_1;
    exponent_2 <= exponent_1;
    inverse_2 <= inverse_1;
    pivot_2 <= pivot_1;
  end

  always_ff @(posedge datapath_clk) begin
    pivot_item_3 <= pivot_item_2;
    index_3 <= index_2;
    scale_column_3 <= scale_column_2;
    exponent_3 <= exponent_2;
    inverse_3 <= inverse_2;
    pivot_3 <= pivot_2;
  end

  assign lower_write = scale_valid_3 && !pivot_item_3;
  assign lower_write_index = index_3;
  assign lower_write_re = factor_re;
  assign lower_write_im = factor_im;

  always_ff @(posedge clk) begin
    if (start) begin
      lower_ready <= 32'd0;
    end else if (scale_valid_3 && !pivot_item_3) begin
      lower_ready[index_3] <= 1'b1;
    end
  end

  // ram port: the slot reservations keep these exclusive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= (mac_fetch && !mac_dummy) || (valid_b && first_b) || (entry_final && !entry_pivot) || scale_valid_3;
      ram_we <= !(mac_fetch && !mac_dummy) && !(valid_b && first_b);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (mac_fetch && !mac_dummy) begin
      ram_addr <= PRODUCT_BASE + 8'(mac_product);
    end else if (valid_b && first_b) begin
      ram_addr <= GRAM_BASE + 8'(upper_index(column_b, row_b));
    end else if (entry_final && !entry_pivot) begin
      ram_addr <= PRODUCT_BASE + 8'(lower_index(row_5, column_5));
      ram_wdata <= {entry_re, entry_im};
    end else if (scale_valid_3 && pivot_item_3) begin
      ram_addr <= PIVOT_BASE + 8'(scale_column_3);
      ram_wdata <= {pivot_3, 10'd0, exponent_3, inverse_3};
    end else begin
      ram_addr <= LOWER_BASE + 8'(index_3);
      ram_wdata <= {32'(factor_re), 32'(factor_im)};
    end
  end

endmodule
