module beam_union (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        union_start,
  input  logic        union_buffer,
  input  logic [95:0] strong_beams,
  output logic [5:0]  power_index,
  input  logic [26:0] power_sum,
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
    UNION_MASK,
    UNION_COUNT,
    UNION_PAD,
    UNION_LIST,
    UNION_STORE
  } union_state_t;

  union_state_t union_state;
  logic         target;
  logic [63:0]  mask;
  logic [63:0]  list_mask;
  logic [4:0]   count;
  logic [6:0]   scan;
  logic         scan_valid;
  logic [5:0]   scan_index;
  logic         best_valid;
  logic [26:0]  best_sum;
  logic [5:0]   best_index;
  logic [95:0]  list;
  logic [4:0]   mask_count;
  logic [3:0]   list_count;
  logic [95:0]  sel_store [2];
  logic [4:0]   count_store [2];

  // union of the strongest beams, padded to eight by the largest S(b)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      union_state <= UNION_IDLE;
      union_done <= 1'b0;
    end else begin
      union_done <= 1'b0;
      case (union_state)
        UNION_IDLE: begin
          if (union_start) begin
            union_state <= UNION_MASK;
          end
        end
        UNION_MASK: begin
          union_state <= UNION_COUNT;
        end
        UNION_COUNT: begin
          union_state <= mask_count < 5'd8 ? UNION_PAD : UNION_LIST;
        end
        UNION_PAD: begin
          if (scan == 7'd64 && !scan_valid) begin
            union_state <= count < 5'd7 ? UNION_PAD : UNION_LIST;
          end
        end
        UNION_LIST: begin
          if (scan == 7'd64) begin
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

  assign power_index = scan[5:0];

  always_comb begin
    logic [6:0] total;
    total = '0;
    for (int b = 0; b < 64; b++) begin
      total = total + 7'(mask[b]);
    end
    mask_count = total[4:0];
  end

  always_ff @(posedge clk) begin
    case (union_state)
      UNION_IDLE: begin
        target <= union_buffer;
        scan <= '0;
        scan_valid <= 1'b0;
        best_valid <= 1'b0;
      end
      UNION_MASK: begin
        mask <= '0;
        for (int k = 0; k < 16; k++) begin
          mask[strong_beams[6 * k +: 6]] <= 1'b1;
        end
      end
      UNION_COUNT: begin
        count <= mask_count;
        list_mask <= mask;
        list <= '0;
        list_count <= '0;
      end
      UNION_PAD: begin
        // S(b) arrives a cycle after its index
        scan_valid <= scan != 7'd64;
        scan_index <= scan[5:0];
        if (scan != 7'd64) begin
          scan <= scan + 7'd1;
        end
        if (scan_valid && !mask[scan_index] && (!best_valid || power_sum > best_sum)) begin
          best_valid <= 1'b1;
          best_sum <= power_sum;
          best_index <= scan_index;
        end
        if (scan == 7'd64 && !scan_valid) begin
          mask[best_index] <= 1'b1;
          list_mask[best_index] <= 1'b1;
          count <= count + 5'd1;
          scan <= '0;
          best_valid <= 1'b0;
        end
      end
      UNION_LIST: begin
        list_mask <= list_mask >> 1;
        scan <= scan + 7'd1;
        if (list_mask[0]) begin
          list[6 * list_count +: 6] <= scan[5:0];
          list_count <= list_count + 4'd1;
        end
      end
      default: begin
        scan <= '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (union_state == UNION_STORE) begin
      sel_store[target] <= list;
      count_store[target] <= count;
    end
  end

  assign copy_sel = sel_store[copy_buffer];
  assign copy_beam_count = count_store[copy_buffer];

  // copy of H into the scratch RAM
  logic        copying;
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
  logic [23:0] slot_value [16];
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
    ch_addr <= read_count;
    port_tag <= read_tag[4:0];
    data_tag <= port_tag;
    word_tag <= data_tag;
    word <= ch_rdata;
    last_word <= word[63:48];
  end

  // word 0 completes beams ky 0 and 1, word 1 beams 2 to 4 and word 2 beams 5 to 7
  always_ff @(posedge clk) begin
    lane_row <= word_tag[4:2];
    lane_word <= word_tag[1:0];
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

  // slots fill as their beams pass and drain in slot order
  logic [4:0] write_slot;
  logic       write_now;

  assign write_slot = {1'b0, write_count[3:0]};
  assign write_now = copying && !finishing && (write_slot >= beam_count || slot_full[write_count[3:0]]);

  always_ff @(posedge clk) begin
    logic [5:0] beam;

    if (!rst_n || copy_start) begin
      slot_full <= '0;
      write_count <= '0;
      magnitude <= '0;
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
        if (write_slot < beam_count) begin
          magnitude <= magnitude | abs12(slot_value[write_count[3:0]][23:12])
                                 | abs12(slot_value[write_count[3:0]][11:0]);
        end
      end
      // a fill wins over the drain of the same slot
      for (int s = 0; s < 16; s++) begin
        beam = sel[6 * s +: 6];
        if (lane_valid && s < beam_count && beam[5:3] == lane_row && word_of(beam[2:0]) == lane_word) begin
          slot_value[s] <= lane[lane_of(beam[2:0])];
          slot_full[s] <= 1'b1;
        end
      end
    end
    ram_we <= 1'b1;
    ram_addr <= {1'b0, write_count[6:0]};
    ram_wdata <= write_slot < beam_count ? {40'd0, slot_value[write_count[3:0]]} : '0;
  end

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
    logic [3:0] top;
    if (!rst_n) begin
      copy_done <= 1'b0;
    end else begin
      copy_done <= finishing && !copy_done && copying;
    end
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

endmodule
