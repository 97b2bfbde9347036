module beam_union (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        union_start,
  input  logic        union_buffer,
  output logic        scan_ce,
  output logic        scan_we,
  output logic [7:0]  scan_addr,
  output logic [26:0] scan_wdata,
  input  logic [63:0] scan_rdata,
  output logic        union_done,
  input  logic        copy_start,
  input  logic        copy_buffer,
  output logic [95:0] copy_sel,
  output logic [4:0]  copy_beam_count,
  output logic        ch_ce,
  output logic [7:0]  ch_addr,
  input  logic [63:0] ch_rdata,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  output logic        copy_done,
  output logic [3:0]  shift_h
);

  typedef enum logic [2:0] {
    UNION_IDLE,
    UNION_STRONG,
    UNION_COUNT,
    UNION_SUMS,
    UNION_PAD,
    UNION_LIST,
    UNION_STORE
  } union_state_t;

  // tag of a channel word read back: {user, column, word}
  typedef struct packed {
    logic       valid;
    logic [2:0] user;
    logic [2:0] column;
    logic [1:0] word;
  } scan_tag_t;

  // a key orders beams by power with the lower beam winning a tie, and 0 marks an empty entry
  localparam int KEY = 31;

  union_state_t union_state;
  logic         target;
  logic [63:0]  mask;
  logic [4:0]   count;
  logic [4:0]   mask_count;
  logic [6:0]   scan;
  logic [95:0]  sel_store [2];
  logic [4:0]   count_store [2];
  logic         copying;
  logic         copy_reads;
  logic         unit_clock_enable;
  logic         unit_clk;

  // unit clock gate, open over the union's pass and over the copy until its last read has passed
  assign unit_clock_enable = union_start || union_state != UNION_IDLE || copy_start || copying || copy_reads
                             || !rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_mode(test_mode),
    .gated_clk(unit_clk)
  );

  function automatic logic [1:0] word_of(input logic [2:0] ky);
    return ky < 3'd2 ? 2'd0 : ky < 3'd5 ? 2'd1 : 2'd2;
  endfunction

  function automatic logic [1:0] lane_of(input logic [2:0] ky);
    case (ky)
      3'd0, 3'd2, 3'd5: return 2'd0;
      3'd1, 3'd3, 3'd6: return 2'd1;
      default:          return 2'd2;
    endcase
  endfunction

  function automatic logic [2:0] beam_of(input logic [1:0] word, input int lane);
    case (word)
      2'd0:    return 3'(lane);
      2'd1:    return 3'(lane + 2);
      default: return 3'(lane + 5);
    endcase
  endfunction

  // read back of the loaded buffer: user first for the strongest beams, column first for S(b),
  // then the stored S(b) once for each beam that pads the union
  typedef enum logic [1:0] {
    SWEEP_USERS,
    SWEEP_COLUMNS,
    SWEEP_SUMS
  } sweep_t;

  sweep_t     sweep;
  sweep_t     sweep_next;
  logic       sweep_start;
  logic       reading;
  logic [2:0] read_user;
  logic [2:0] read_column;
  logic [1:0] read_word;
  logic [3:0] read_idle;
  logic       read_last;
  scan_tag_t  tag [6];
  logic       handing;
  logic [2:0] hand_beam;
  logic [2:0] hand_column;
  logic [26:0] sums [8];

  assign read_last = read_idle == 4'd0 && read_column == 3'd7 && read_user == 3'd7
                     && (sweep == SWEEP_SUMS || read_word == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      scan_ce <= 1'b0;
      scan_we <= 1'b0;
      tag[0].valid <= 1'b0;
    end else begin
      scan_ce <= reading && read_idle == 4'd0 || handing;
      scan_we <= handing;
      tag[0].valid <= reading && read_idle == 4'd0;
      if (sweep_start) begin
        reading <= 1'b1;
      end else if (reading && read_last) begin
        reading <= 1'b0;
      end
    end
  end

  // the sums of a column are written to the spare words while the reads of the next column wait
  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep <= sweep_next;
      read_user <= '0;
      read_column <= '0;
      read_word <= '0;
      read_idle <= '0;
    end else if (reading) begin
      if (read_idle != 4'd0) begin
        read_idle <= read_idle - 4'd1;
      end else if (sweep == SWEEP_SUMS) begin
        read_user <= read_user + 3'd1;
        if (read_user == 3'd7) begin
          read_column <= read_column + 3'd1;
        end
      end else if (read_word != 2'd2) begin
        read_word <= read_word + 2'd1;
      end else begin
        read_word <= '0;
        if (sweep == SWEEP_COLUMNS) begin
          read_user <= read_user + 3'd1;
          if (read_user == 3'd7) begin
            read_column <= read_column + 3'd1;
            read_idle <= 4'd13;
          end
        end else begin
          read_column <= read_column + 3'd1;
          if (read_column == 3'd7) begin
            read_user <= read_user + 3'd1;
          end
        end
      end
    end
    tag[0].user <= read_user;
    tag[0].column <= read_column;
    tag[0].word <= read_word;
  end

  // S(b) of beam 8 kx + ky lies in word 192 + 8 kx + ky, and in that sweep the user count steps ky
  always_ff @(posedge unit_clk) begin
    if (handing) begin
      scan_addr <= {2'b11, hand_column, hand_beam};
    end else if (sweep == SWEEP_SUMS) begin
      scan_addr <= {2'b11, read_column, read_user};
    end else begin
      scan_addr <= {read_user, 4'd0} + {1'b0, read_user, 3'd0} + {4'd0, read_column, 1'b0} + {5'd0, read_column}
                   + {6'd0, read_word};
    end
    scan_wdata <= sums[hand_beam];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k < 6; k++) begin
        tag[k].valid <= 1'b0;
      end
    end else begin
      for (int k = 1; k < 6; k++) begin
        tag[k] <= tag[k - 1];
      end
    end
  end

  // the sum writes of a column fall between its reads and those of the next
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(handing && reading && read_idle == 4'd0))
        else $error("sum write met a channel read");
    end
  end

  // beam powers, three beams a word: squares, then their sums
  logic [63:0] scan_word;
  logic [15:0] scan_last;
  logic [22:0] square_i [3];
  logic [22:0] square_q [3];
  logic [23:0] power [3];

  always_ff @(posedge unit_clk) begin
    scan_word <= scan_rdata;
    if (tag[2].valid) begin
      scan_last <= scan_word[63:48];
    end
  end

  always_ff @(posedge unit_clk) begin
    logic [23:0]        field [3];
    logic signed [23:0] i_part;
    logic signed [23:0] q_part;
    logic signed [23:0] i_product;
    logic signed [23:0] q_product;
    case (tag[2].word)
      2'd0: begin
        field[0] = scan_word[23:0];
        field[1] = scan_word[47:24];
        field[2] = '0;
      end
      2'd1: begin
        field[0] = {scan_word[7:0], scan_last};
        field[1] = scan_word[31:8];
        field[2] = scan_word[55:32];
      end
      default: begin
        field[0] = {scan_word[15:0], scan_last[15:8]};
        field[1] = scan_word[39:16];
        field[2] = scan_word[63:40];
      end
    endcase
    for (int j = 0; j < 3; j++) begin
      i_part = {{12{field[j][23]}}, field[j][23:12]};
      q_part = {{12{field[j][11]}}, field[j][11:0]};
      i_product = i_part * i_part;
      q_product = q_part * q_part;
      square_i[j] <= i_product[22:0];
      square_q[j] <= q_product[22:0];
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int j = 0; j < 3; j++) begin
      power[j] <= 24'(square_i[j]) + 24'(square_q[j]);
    end
  end

  // two strongest beams of each user: the two largest of a word, then merged with the two held
  logic [KEY-1:0] best;
  logic [KEY-1:0] next;
  logic [KEY-1:0] word_high;
  logic [KEY-1:0] word_low;
  logic           word_first;
  logic           user_end;

  always_ff @(posedge unit_clk) begin
    logic [KEY-1:0] offer [3];

    for (int j = 0; j < 3; j++) begin
      if (tag[4].word == 2'd0 && j == 2) begin
        offer[j] = '0;
      end else begin
        offer[j] = {1'b1, power[j], ~{tag[4].column, beam_of(tag[4].word, j)}};
      end
    end

    if (offer[0] > offer[1]) begin
      word_high <= offer[0] > offer[2] ? offer[0] : offer[2];
      word_low <= offer[0] > offer[2] ? (offer[1] > offer[2] ? offer[1] : offer[2]) : offer[0];
    end else begin
      word_high <= offer[1] > offer[2] ? offer[1] : offer[2];
      word_low <= offer[1] > offer[2] ? (offer[0] > offer[2] ? offer[0] : offer[2]) : offer[1];
    end
    word_first <= tag[4].column == 3'd0 && tag[4].word == 2'd0;
  end

  always_ff @(posedge unit_clk) begin
    logic [KEY-1:0] held [2];
    logic [KEY-1:0] first;
    logic [KEY-1:0] second;

    if (word_first) begin
      held[0] = '0;
      held[1] = '0;
    end else begin
      held[0] = best;
      held[1] = next;
    end

    if (held[0] > word_high) begin
      first = held[0];
      second = held[1] > word_high ? held[1] : word_high;
    end else begin
      first = word_high;
      second = held[0] > word_low ? held[0] : word_low;
    end

    if (tag[5].valid && sweep == SWEEP_USERS) begin
      best <= first;
      next <= second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user_end <= 1'b0;
    end else begin
      user_end <= tag[5].valid && sweep == SWEEP_USERS && tag[5].column == 3'd7 && tag[5].word == 2'd2;
    end
  end

  // power sums S(b) of one column
  logic column_end;
  logic sums_done;

  assign column_end = tag[4].valid && sweep == SWEEP_COLUMNS && tag[4].user == 3'd7 && tag[4].word == 2'd2;

  always_ff @(posedge unit_clk) begin
    for (int ky = 0; ky < 8; ky++) begin
      if (tag[4].valid && sweep == SWEEP_COLUMNS && tag[4].word == word_of(3'(ky))) begin
        sums[ky] <= (tag[4].user == 3'd0 ? 27'd0 : sums[ky]) + 27'(power[lane_of(3'(ky))]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handing <= 1'b0;
      sums_done <= 1'b0;
    end else begin
      if (column_end) begin
        handing <= 1'b1;
      end else if (hand_beam == 3'd7) begin
        handing <= 1'b0;
      end
      sums_done <= handing && hand_beam == 3'd7 && hand_column == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (column_end) begin
      hand_beam <= '0;
      hand_column <= tag[4].column;
    end else if (handing) begin
      hand_beam <= hand_beam + 3'd1;
    end
  end

  // largest stored S(b) outside the union, the lower beam winning a tie
  logic        candidate_valid;
  logic        candidate_last;
  logic [26:0] candidate_sum;
  logic [5:0]  candidate_beam;
  logic        pad_valid;
  logic [26:0] pad_sum;
  logic [5:0]  pad_beam;
  logic        pick_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_last <= 1'b0;
      pick_end <= 1'b0;
    end else begin
      candidate_valid <= tag[2].valid && sweep == SWEEP_SUMS && !mask[{tag[2].column, tag[2].user}];
      candidate_last <= tag[2].valid && sweep == SWEEP_SUMS && tag[2].column == 3'd7 && tag[2].user == 3'd7;
      pick_end <= candidate_last;
    end
  end

  always_ff @(posedge unit_clk) begin
    candidate_sum <= scan_word[26:0];
    candidate_beam <= {tag[2].column, tag[2].user};
    if (union_state == UNION_COUNT || pick_end) begin
      pad_valid <= 1'b0;
    end else if (candidate_valid && (!pad_valid || candidate_sum > pad_sum)) begin
      pad_valid <= 1'b1;
      pad_sum <= candidate_sum;
      pad_beam <= candidate_beam;
    end
  end

  // union of the strongest beams, padded to eight by the largest S(b)
  always_comb begin
    sweep_start = 1'b0;
    sweep_next = SWEEP_SUMS;
    case (union_state)
      UNION_IDLE: begin
        sweep_start = union_start;
        sweep_next = SWEEP_USERS;
      end
      UNION_COUNT: begin
        sweep_start = mask_count < 5'd8;
        sweep_next = SWEEP_COLUMNS;
      end
      UNION_SUMS: begin
        sweep_start = sums_done;
      end
      UNION_PAD: begin
        sweep_start = pick_end && count != 5'd7;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      union_state <= UNION_IDLE;
      union_done <= 1'b0;
    end else begin
      union_done <= 1'b0;
      case (union_state)
        UNION_IDLE: begin
          if (union_start) begin
            union_state <= UNION_STRONG;
          end
        end
        UNION_STRONG: begin
          if (user_end && !reading && !tag[4].valid && !tag[5].valid) begin
            union_state <= UNION_COUNT;
          end
        end
        UNION_COUNT: begin
          union_state <= mask_count < 5'd8 ? UNION_SUMS : UNION_LIST;
        end
        UNION_SUMS: begin
          if (sums_done) begin
            union_state <= UNION_PAD;
          end
        end
        UNION_PAD: begin
          if (pick_end && count == 5'd7) begin
            union_state <= UNION_LIST;
          end
        end
        UNION_LIST: begin
          if (scan == 7'd63) begin
            union_state <= UNION_STORE;
          end
        end
        default: begin
          union_state <= UNION_IDLE;
          union_done <= 1'b1;
        end
      endcase
    end
  end

  always_comb begin
    logic [6:0] total;
    total = '0;
    for (int b = 0; b < 64; b++) begin
      total = total + 7'(mask[b]);
    end
    mask_count = total[4:0];
  end

  always_ff @(posedge unit_clk) begin
    case (union_state)
      UNION_IDLE: begin
        target <= union_buffer;
        mask <= '0;
      end
      UNION_STRONG: begin
        if (user_end) begin
          mask[~best[5:0]] <= 1'b1;
          mask[~next[5:0]] <= 1'b1;
        end
      end
      UNION_COUNT: begin
        count <= mask_count;
        scan <= '0;
      end
      UNION_PAD: begin
        if (pick_end) begin
          mask[pad_beam] <= 1'b1;
          count <= count + 5'd1;
        end
      end
      UNION_LIST: begin
        mask <= mask << 1;
        scan <= scan + 7'd1;
      end
      default: begin
      end
    endcase
  end

  // slot list of each buffer, shifted in from the highest beam down so that slot 0 ends lowest
  always_ff @(posedge unit_clk) begin
    if (union_state == UNION_COUNT) begin
      sel_store[target] <= '0;
    end
    if (union_state == UNION_LIST && mask[63]) begin
      sel_store[target] <= {sel_store[target][89:0], ~scan[5:0]};
    end
    if (union_state == UNION_STORE) begin
      count_store[target] <= count;
    end
  end

  assign copy_sel = sel_store[copy_buffer];
  assign copy_beam_count = count_store[copy_buffer];

  // copy of H into the scratch RAM
  logic        source;
  logic [7:0]  read_count;
  logic [7:0]  read_tag;
  logic [4:0]  port_tag;
  logic        read_valid;
  logic [4:0]  data_tag;
  logic [4:0]  word_tag;
  logic        data_valid;
  logic [63:0] word;
  logic [15:0] last_word;
  logic        lane_valid;
  logic [2:0]  lane_row;
  logic [1:0]  lane_word;
  logic [23:0] lane [3];
  logic [15:0] slot_take;
  logic [23:0] slot_value [16];
  logic [23:0] slot_word;
  logic [15:0] slot_full;
  logic [95:0] sel;
  logic [4:0]  beam_count;
  logic [7:0]  write_count;
  logic [11:0] magnitude;
  logic        finishing;

  assign sel = sel_store[source];
  assign beam_count = count_store[source];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copying <= 1'b0;
      ch_ce <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      if (copy_start) begin
        copying <= 1'b1;
      end
      ch_ce <= copying && read_count != 8'd192;
      read_valid <= ch_ce;
      data_valid <= read_valid;
      lane_valid <= data_valid;
      if (copy_done) begin
        copying <= 1'b0;
      end
    end
  end

  // the last reads can still be on their way when the copy is done
  assign copy_reads = read_valid || data_valid || lane_valid;

  // read_tag counts {user, row, word} alongside the word address
  always_ff @(posedge clk) begin
    if (copy_start) begin
      source <= copy_buffer;
      read_count <= '0;
      read_tag <= '0;
    end else if (copying && read_count != 8'd192) begin
      read_count <= read_count + 8'd1;
      if (read_tag[1:0] == 2'd2) begin
        read_tag <= {read_tag[7:2] + 6'd1, 2'd0};
      end else begin
        read_tag <= read_tag + 8'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    ch_addr <= read_count;
    port_tag <= read_tag[4:0];
    data_tag <= port_tag;
    word_tag <= data_tag;
    word <= ch_rdata;
    last_word <= word[63:48];
  end

  // word 0 completes beams ky 0 and 1, word 1 beams 2 to 4 and word 2 beams 5 to 7
  always_ff @(posedge unit_clk) begin
    lane_row <= word_tag[4:2];
    lane_word <= word_tag[1:0];
    for (int s = 0; s < 16; s++) begin
      slot_take[s] <= 5'(s) < beam_count && sel[6 * s + 3 +: 3] == word_tag[4:2] && word_of(sel[6 * s +: 3]) == word_tag[1:0];
    end
    case (word_tag[1:0])
      2'd0: begin
        lane[0] <= word[23:0];
        lane[1] <= word[47:24];
        lane[2] <= '0;
      end
      2'd1: begin
        lane[0] <= {word[7:0], last_word};
        lane[1] <= word[31:8];
        lane[2] <= word[55:32];
      end
      default: begin
        lane[0] <= {word[15:0], last_word[15:8]};
        lane[1] <= word[39:16];
        lane[2] <= word[63:40];
      end
    endcase
  end

  // slots fill as their beams pass and drain in slot order
  logic [4:0] write_slot;
  logic       write_now;

  assign write_slot = {1'b0, write_count[3:0]};
  assign write_now = copying && !finishing && (write_slot >= beam_count || slot_full[write_count[3:0]]);

  always_ff @(posedge clk) begin
    if (!rst_n || copy_start) begin
      slot_full <= '0;
      write_count <= '0;
      finishing <= 1'b0;
      ram_ce <= 1'b0;
    end else begin
      ram_ce <= write_now;
      if (write_now) begin
        slot_full[write_count[3:0]] <= 1'b0;
        write_count <= write_count + 8'd1;
        if (write_count == 8'd127) begin
          finishing <= 1'b1;
        end
      end
      // a fill wins over the drain of the same slot
      for (int s = 0; s < 16; s++) begin
        if (lane_valid && slot_take[s]) begin
          slot_full[s] <= 1'b1;
        end
      end
    end
    ram_we <= 1'b1;
  end

  always_ff @(posedge unit_clk) begin
    logic [5:0] beam;

    if (!rst_n || copy_start) begin
      magnitude <= '0;
    end else begin
      if (write_now && write_slot < beam_count) begin
        magnitude <= magnitude | abs12(slot_value[write_count[3:0]][23:12])
                               | abs12(slot_value[write_count[3:0]][11:0]);
      end
      for (int s = 0; s < 16; s++) begin
        beam = sel[6 * s +: 6];
        if (lane_valid && slot_take[s]) begin
          slot_value[s] <= lane[lane_of(beam[2:0])];
        end
      end
    end
    ram_addr <= {1'b0, write_count[6:0]};
    slot_word <= write_slot < beam_count ? slot_value[write_count[3:0]] : '0;
  end

  assign ram_wdata = {40'd0, slot_word};

  function automatic logic [11:0] abs12(input logic [11:0] value);
    return value[11] ? 12'(-value) : value;
  endfunction

  // the drain keeps at least a user ahead of the fill
  always_ff @(posedge clk) begin
    if (rst_n && copying && lane_valid) begin
      for (int s = 0; s < 16; s++) begin
        assert (!(slot_full[s] && sel[6 * s + 3 +: 3] == lane_row && word_of(sel[6 * s +: 3]) == lane_word
                  && s < beam_count && !(write_now && write_count[3:0] == 4'(s))))
          else $error("slot %0d refilled before it was written", s);
      end
    end
  end

  // shH once the last word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_done <= 1'b0;
    end else begin
      copy_done <= finishing && !copy_done && copying;
    end
  end

  always_ff @(posedge unit_clk) begin
    logic [3:0] top;
    top = '0;
    for (int b = 0; b < 12; b++) begin
      if (magnitude[b]) begin
        top = 4'(b);
      end
    end
    if (finishing && !copy_done) begin
      shift_h <= magnitude == '0 ? 4'd0 : 4'd14 - top;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(rst_n && !unit_clock_enable && (reading || tag[0].valid || tag[5].valid || handing || candidate_valid
                                          || pick_end || ch_ce || copy_reads || write_now || copy_done)))
      else $error("beam_union: stage loaded with its clock gate closed");
    assert (!(rst_n && unit_clock_enable && union_state == UNION_IDLE && !union_start && !copy_start && !copying
          && !copy_reads))
      else $error("beam_union: clock gate open with no pass and no copy");
  end

endmodule
