module deal_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_active,
  input  logic [1:0]   buffer_free,
  input  logic         union_done,
  input  logic         deal_valid,
  input  logic [191:0] deal_data,
  input  logic [2:0]   deal_user,
  input  logic [7:0]   deal_rbg,
  input  logic [2:0]   deal_row,
  input  logic [23:0]  cfg_loading,
  input  logic [15:0]  cfg_floor,
  output logic         deal_ready,
  output logic         loading,
  output logic         ram_ce,
  output logic [7:0]   ram_addr,
  output logic [63:0]  ram_wdata,
  output logic         ram_buffer,
  output logic         load_start,
  output logic         load_end,
  output logic         load_buffer,
  output logic [15:0]  buffer_rbg,
  output logic [47:0]  buffer_cfg_loading,
  output logic [31:0]  buffer_cfg_floor,
  output logic [95:0]  strong_beams,
  input  logic [5:0]   power_index,
  output logic [26:0]  power_sum
);

  // a key orders beams by power with the lower beam winning a tie, and 0 marks an empty entry
  localparam int KEY = 31;

  logic         waiting_union;
  logic [6:0]   beat_count;
  logic [3:0]   drain;

  logic [191:0] beat;
  logic [2:0]   beat_user;
  logic [2:0]   beat_row;
  logic [1:0]   step;
  logic         stepping;

  logic         group_valid;
  logic [1:0]   group;
  logic [2:0]   group_user;
  logic [2:0]   group_row;
  logic         group_first;
  logic [23:0]  power [3];

  logic         update_valid;
  logic [1:0]   update_group;
  logic [2:0]   update_row;
  logic [23:0]  update_power [3];
  logic [26:0]  update_sum [3];

  logic [KEY-1:0] store_first [8];
  logic [KEY-1:0] store_second [8];
  logic [KEY-1:0] fetched_first;
  logic [KEY-1:0] fetched_second;
  logic [KEY-1:0] work_first;
  logic [KEY-1:0] work_second;
  logic [2:0]     work_user;
  logic           work_valid;

  logic [26:0]  sums [64];

  logic         take;
  logic         first_beat;

  assign first_beat = !loading;
  assign take = deal_valid && (loading ? beat_count != 7'd64 : buffer_free[load_buffer] && !waiting_union);

  // load sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      waiting_union <= 1'b0;
      beat_count <= '0;
      drain <= '0;
      load_buffer <= 1'b0;
      load_start <= 1'b0;
      load_end <= 1'b0;
      deal_ready <= 1'b0;
    end else begin
      load_start <= 1'b0;
      load_end <= 1'b0;

      if (take && first_beat) begin
        loading <= 1'b1;
        load_start <= 1'b1;
      end
      if (take) begin
        beat_count <= beat_count + 7'd1;
      end

      // the last beat leaves the pipeline eight cycles after it is taken
      if (beat_count == 7'd64 && drain != 4'd8) begin
        drain <= drain + 4'd1;
      end
      if (drain == 4'd8) begin
        drain <= '0;
        beat_count <= '0;
        loading <= 1'b0;
        waiting_union <= 1'b1;
        load_end <= 1'b1;
      end

      if (union_done) begin
        waiting_union <= 1'b0;
        load_buffer <= !load_buffer;
      end

      deal_ready <= !bist_active && !loading && !take && !waiting_union && !load_end
                    && buffer_free[load_buffer];
    end
  end

  // tag and configuration of each buffer
  always_ff @(posedge clk) begin
    if (take && first_beat) begin
      if (load_buffer) begin
        buffer_rbg[15:8] <= deal_rbg;
        buffer_cfg_loading[47:24] <= cfg_loading;
        buffer_cfg_floor[31:16] <= cfg_floor;
      end else begin
        buffer_rbg[7:0] <= deal_rbg;
        buffer_cfg_loading[23:0] <= cfg_loading;
        buffer_cfg_floor[15:0] <= cfg_floor;
      end
    end
  end

  // beat holding
  always_ff @(posedge clk) begin
    if (take) begin
      beat <= deal_data;
      beat_user <= deal_user;
      beat_row <= deal_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      step <= '0;
    end else begin
      if (take) begin
        stepping <= 1'b1;
        step <= '0;
      end else if (stepping) begin
        step <= step + 2'd1;
        if (step == 2'd2) begin
          stepping <= 1'b0;
        end
      end
    end
  end

  // channel RAM writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
    end else begin
      ram_ce <= stepping;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= {beat_user, 4'd0} + {1'b0, beat_user, 3'd0} + {3'd0, beat_row, 1'b0} + {5'd0, beat_row}
                + {6'd0, step};
    ram_buffer <= load_buffer;
    case (step)
      2'd0:    ram_wdata <= beat[63:0];
      2'd1:    ram_wdata <= beat[127:64];
      default: ram_wdata <= beat[191:128];
    endcase
  end

  // beam powers, three beams a cycle, fields taken a cycle ahead of the squares
  logic         field_valid;
  logic [1:0]   field_step;
  logic [2:0]   field_user;
  logic [2:0]   field_row;
  logic [23:0]  field [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      square_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      field_valid <= stepping;
      square_valid <= field_valid;
      group_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    field_step <= step;
    field_user <= beat_user;
    field_row <= beat_row;
    for (int j = 0; j < 3; j++) begin
      if (step * 3 + j < 8) begin
        field[j] <= beat[24 * (step * 3 + j) +: 24];
      end else begin
        field[j] <= '0;
      end
    end
  end

  logic         square_valid;
  logic [1:0]   square_step;
  logic [2:0]   square_user;
  logic [2:0]   square_row;
  logic [22:0]  square_i [3];
  logic [22:0]  square_q [3];

  always_ff @(posedge clk) begin
    logic signed [23:0] i_part;
    logic signed [23:0] q_part;
    logic signed [23:0] i_product;
    logic signed [23:0] q_product;
    square_step <= field_step;
    square_user <= field_user;
    square_row <= field_row;
    for (int j = 0; j < 3; j++) begin
      i_part = {{12{field[j][23]}}, field[j][23:12]};
      q_part = {{12{field[j][11]}}, field[j][11:0]};
      i_product = i_part * i_part;
      q_product = q_part * q_part;
      square_i[j] <= i_product[22:0];
      square_q[j] <= q_product[22:0];
    end
  end

  always_ff @(posedge clk) begin
    group <= square_step;
    group_user <= square_user;
    group_row <= square_row;
    group_first <= square_step == 2'd0;
    for (int j = 0; j < 3; j++) begin
      power[j] <= 24'(square_i[j]) + 24'(square_q[j]);
    end
  end

  // two strongest beams of each user
  function automatic logic [KEY-1:0] beam_key(input logic [23:0] value, input logic [5:0] index);
    return {1'b1, value, ~index};
  endfunction

  always_ff @(posedge clk) begin
    fetched_first <= store_first[square_user];
    fetched_second <= store_second[square_user];
  end

  always_ff @(posedge clk) begin
    logic [KEY-1:0] keys [5];
    logic [3:0]     beaten [5];
    logic [KEY-1:0] best;
    logic [KEY-1:0] next;
    logic           same;

    same = work_valid && work_user == group_user;
    if (group_first && !same) begin
      keys[0] = fetched_first;
      keys[1] = fetched_second;
    end else begin
      keys[0] = work_first;
      keys[1] = work_second;
    end
    for (int j = 0; j < 3; j++) begin
      if (group * 3 + j < 8) begin
        keys[2 + j] = beam_key(power[j], {group_row, 3'(group * 3 + j)});
      end else begin
        keys[2 + j] = '0;
      end
    end

    // rank by count of entries above, earlier entries winning equal keys
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        if (b != a) begin
          beaten[a][b > a ? b - 1 : b] = b < a ? keys[b] >= keys[a] : keys[b] > keys[a];
        end
      end
    end
    best = '0;
    next = '0;
    for (int a = 0; a < 5; a++) begin
      if (beaten[a] == 4'd0) begin
        best = keys[a];
      end
      if (beaten[a] == 4'b0001 || beaten[a] == 4'b0010 || beaten[a] == 4'b0100 || beaten[a] == 4'b1000) begin
        next = keys[a];
      end
    end

    if (!rst_n || (take && first_beat)) begin
      work_valid <= 1'b0;
      for (int u = 0; u < 8; u++) begin
        store_first[u] <= '0;
        store_second[u] <= '0;
      end
    end else if (group_valid) begin
      work_valid <= 1'b1;
      work_user <= group_user;
      work_first <= best;
      work_second <= next;
      store_first[group_user] <= best;
      store_second[group_user] <= next;
    end
  end

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      strong_beams[12 * u +: 6] = ~store_first[u][5:0];
      strong_beams[12 * u + 6 +: 6] = ~store_second[u][5:0];
    end
  end

  // power sums S(b), read and written back one cycle apart
  always_ff @(posedge clk) begin
    update_group <= group;
    update_row <= group_row;
    for (int j = 0; j < 3; j++) begin
      update_power[j] <= power[j];
      update_sum[j] <= sums[{group_row, 3'(group * 3 + j)}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (take && first_beat)) begin
      for (int b = 0; b < 64; b++) begin
        sums[b] <= '0;
      end
    end else if (update_valid) begin
      for (int j = 0; j < 3; j++) begin
        if (update_group * 3 + j < 8) begin
          sums[{update_row, 3'(update_group * 3 + j)}] <= update_sum[j] + 27'(update_power[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    power_sum <= sums[power_index];
  end

endmodule
