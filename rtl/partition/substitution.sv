module substitution #(
  // slots solved side by side
  parameter int GROUP = 2,
  localparam int STORE_BITS = (GROUP > 1) ? $clog2(GROUP) + 3 : 3
) (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  beam_count,
  input  logic [3:0]  shift_h,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata,
  output logic        done,
  output logic        busy,
  output logic [31:0] y_max,
  output logic [4:0]  lower_read_index,
  input  logic [23:0] lower_read_re,
  input  logic [23:0] lower_read_im,
  output logic        lower_write,
  output logic [4:0]  lower_write_index,
  output logic [23:0] lower_write_re,
  output logic [23:0] lower_write_im,
  output logic        vector_write,
  output logic [STORE_BITS-1:0] vector_write_index,
  output logic [STORE_BITS-1:0] operand_read_index,
  input  logic [31:0] operand_read_re,
  input  logic [31:0] operand_read_im,
  output logic [STORE_BITS-1:0] pivot_read_index,
  input  logic [31:0] pivot_read_re,
  input  logic [31:0] pivot_read_im,
  output logic        multiply_conj,
  output logic [23:0] multiply_a_re,
  output logic [23:0] multiply_a_im,
  output logic [31:0] multiply_b_re,
  output logic [31:0] multiply_b_im,
  output logic [31:0] base_re,
  output logic [31:0] base_im,
  output logic [3:0]  base_shift,
  output logic        base_direct,
  output logic        accumulate,
  output logic        accumulate_first,
  input  logic [31:0] result_re,
  input  logic [31:0] result_im,
  output logic [31:0] scale_operand_re,
  output logic [31:0] scale_operand_im,
  output logic [16:0] scale_inverse,
  output logic [4:0]  scale_shift
);

  localparam int MEMBER_BITS = (GROUP > 1) ? $clog2(GROUP) : 1;
  localparam logic [7:0] LOWER_BASE = 8'd164;
  localparam logic [7:0] PIVOT_BASE = 8'd220;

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

  function automatic logic [31:0] magnitude(input logic signed [31:0] x);
    return x[31] ? 32'd0 - 32'(x) : 32'(x);
  endfunction

  // reciprocals, loaded from the working store after L
  logic [16:0]        inverse [8];
  logic [4:0]         exponent [8];
  // 32 bits, so that an index past 27 (a dummy term) reads zero
  logic [31:0]        lower_ready;
  logic               load_busy;
  logic               load_done;
  logic [5:0]         load_count;
  logic               load_issue;
  logic               load_valid_1;
  logic               load_valid_2;
  logic [5:0]         load_index_1;
  logic [5:0]         load_index_2;

  // Z of each slot in flight, replaced by Y entry by entry in the shared store;
  // the parity tells this group's entries from stale ones of the group before
  // the entries are packed [7:0], so that bit i is entry i for every reader; as an
  // unpacked [8] one reader puts entry i at bit 7 - i and the flops pair up crosswise
  logic [7:0]         vector_solved [GROUP];
  logic [7:0]         vector_parity [GROUP];
  logic [7:0]         vector_final [GROUP];

  logic [5:1]         port_busy;
  logic [4:0]         slot_count;
  logic [4:0]         count;
  logic [3:0]         shift;

  // term sequencer
  logic               mac_busy;
  logic [4:0]         group_base;
  logic [4:0]         group_size;
  logic               parity;
  logic               backward;
  logic [2:0]         entry;
  logic [MEMBER_BITS-1:0]      member;
  logic [2:0]         term;
  logic               mac_dummy;
  logic               mac_first;
  logic               mac_last;
  logic [4:0]         mac_lower;
  logic [3:0]         mac_slot;
  logic               operand_ready;
  logic               pivot_ready;
  logic               mac_ready;
  logic               mac_issue;
  logic               group_end;
  logic [4:0]         next_base;
  logic [4:0]         remaining;
  logic               operand_bypass;
  logic               pivot_bypass;
  logic               write_final;
  logic               write_backward;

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
  logic               backward_1;
  logic               backward_2;
  logic               backward_3;
  logic               backward_4;
  logic               backward_5;
  logic               parity_1;
  logic               parity_2;
  logic               parity_3;
  logic               parity_4;
  logic               parity_5;
  logic [MEMBER_BITS-1:0]      member_1;
  logic [MEMBER_BITS-1:0]      member_2;
  logic [MEMBER_BITS-1:0]      member_3;
  logic [MEMBER_BITS-1:0]      member_4;
  logic [MEMBER_BITS-1:0]      member_5;
  logic [2:0]         entry_1;
  logic [2:0]         entry_2;
  logic [2:0]         entry_3;
  logic [2:0]         entry_4;
  logic [2:0]         entry_5;
  logic [3:0]         slot_1;
  logic [3:0]         slot_2;
  logic [3:0]         slot_3;
  logic [3:0]         slot_4;
  logic [3:0]         slot_5;
  logic               end_1;
  logic               end_2;
  logic               end_3;
  logic               end_4;
  logic               end_5;
  logic               end_6;

  logic [31:0]        peak;
  logic               peak_valid;

  // loader: L words, then the pivot words
  assign load_issue = load_busy && !port_busy[1] && !(mac_issue && mac_first && !backward);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_count <= 6'd0;
      load_valid_1 <= 1'b0;
      load_valid_2 <= 1'b0;
    end else begin
      if (start) begin
        load_busy <= 1'b1;
        load_count <= 6'd0;
      end else if (load_issue) begin
        load_count <= load_count + 6'd1;
        load_busy <= (load_count != 6'd35);
      end
      load_valid_1 <= load_issue;
      load_valid_2 <= load_valid_1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    load_index_1 <= load_count;
    load_index_2 <= load_index_1;
  end

  assign lower_write = load_valid_2 && (load_index_2 < 6'd28);
  assign lower_write_index = 5'(load_index_2);
  assign lower_write_re = ram_rdata[55:32];
  assign lower_write_im = ram_rdata[23:0];

  always_ff @(posedge datapath_clk) begin
    if (load_valid_2 && (load_index_2 >= 6'd28)) begin
      inverse[3'(load_index_2 - 6'd28)] <= ram_rdata[16:0];
      exponent[3'(load_index_2 - 6'd28)] <= ram_rdata[21:17];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lower_ready <= 32'd0;
      load_done <= 1'b0;
    end else if (load_valid_2) begin
      if (load_index_2 < 6'd28) begin
        lower_ready[5'(load_index_2)] <= 1'b1;
      end
      load_done <= (load_index_2 == 6'd35);
    end
  end

  // forward entries 0..7, then backward entries 7..0, each for every slot of the group
  assign mac_dummy = backward ? (entry == 3'd7) : (entry == 3'd0);
  assign mac_first = backward ? (term == entry + 3'd1) || mac_dummy : (term == 3'd0);
  assign mac_last = backward ? (term == 3'd7) : mac_dummy || (term == entry - 3'd1);
  assign mac_lower = backward ? lower_index(term, entry) : lower_index(entry, term);
  assign mac_slot = 4'(group_base) + 4'(member);

  // a result in its last cycle of the pipeline is forwarded
  assign write_final = valid_5 && last_5;
  assign write_backward = backward_5;
  assign operand_bypass = write_final && (member_5 == member) && (entry_5 == term)
                          && (write_backward == backward) && (parity_5 == parity);
  assign pivot_bypass = write_final && (member_5 == member) && (entry_5 == entry)
                        && !write_backward && (parity_5 == parity);

  assign operand_ready = mac_dummy
                         || (lower_ready[mac_lower] && (operand_bypass
                             || (vector_final[member][term] && (vector_solved[member][term] == backward)
                                 && (vector_parity[member][term] == parity))));
  assign pivot_ready = !backward || !mac_first
                       || (load_done && (pivot_bypass
                           || (vector_final[member][entry] && !vector_solved[member][entry]
                               && (vector_parity[member][entry] == parity))));
  assign mac_ready = operand_ready && pivot_ready;
  assign mac_issue = mac_busy && mac_ready && !(mac_first && !backward && port_busy[1]);

  // a count of 0 stands for 16, as in the other units
  assign count = (beam_count == 5'd0) ? 5'd16 : beam_count;
  assign remaining = slot_count - next_base;
  assign next_base = group_base + group_size;
  assign group_end = backward && (entry == 3'd0) && (32'(member) == 32'(group_size) - 1) && mac_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_busy <= 1'b0;
      slot_count <= 5'd0;
      shift <= 4'd0;
      group_base <= 5'd0;
      group_size <= 5'd0;
      parity <= 1'b0;
      backward <= 1'b0;
      entry <= 3'd0;
      member <= '0;
      term <= 3'd0;
    end else if (start) begin
      mac_busy <= 1'b1;
      slot_count <= count;
      shift <= shift_h;
      group_base <= 5'd0;
      group_size <= (count > 5'(GROUP)) ? 5'(GROUP) : count;
      parity <= 1'b0;
      backward <= 1'b0;
      entry <= 3'd0;
      member <= '0;
      term <= 3'd0;
    end else if (mac_issue) begin
      if (!mac_last) begin
        term <= term + 3'd1;
      end else if (32'(member) != 32'(group_size) - 1) begin
        member <= member + 1'b1;
        term <= backward ? ((entry == 3'd7) ? 3'd7 : entry + 3'd1) : 3'd0;
      end else begin
        member <= '0;
        if (!backward) begin
          if (entry == 3'd7) begin
            backward <= 1'b1;
            term <= 3'd7;
          end else begin
            entry <= entry + 3'd1;
            term <= 3'd0;
          end
        end else if (entry != 3'd0) begin
          entry <= entry - 3'd1;
          term <= entry;
        end else begin
          backward <= 1'b0;
          term <= 3'd0;
          parity <= !parity;
          group_base <= next_base;
          group_size <= (remaining > 5'(GROUP)) ? 5'(GROUP) : remaining;
          mac_busy <= (remaining != 5'd0);
        end
      end
    end
  end

  // port slots ahead: an H read one cycle after issue, a Y write six
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_busy <= 5'd0;
    end else begin
      port_busy[1] <= port_busy[2];
      port_busy[2] <= port_busy[3];
      port_busy[3] <= port_busy[4];
      port_busy[4] <= port_busy[5];
      port_busy[5] <= mac_issue && mac_last && backward;
    end
  end

  // pipeline tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      end_1 <= 1'b0;
      end_2 <= 1'b0;
      end_3 <= 1'b0;
      end_4 <= 1'b0;
      end_5 <= 1'b0;
      end_6 <= 1'b0;
      done <= 1'b0;
    end else begin
      valid_1 <= mac_issue;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      end_1 <= mac_issue && group_end && (remaining == 5'd0);
      end_2 <= end_1;
      end_3 <= end_2;
      end_4 <= end_3;
      end_5 <= end_4;
      end_6 <= end_5;
      done <= end_6;
    end
  end

  // open for the datapath from start until the largest Y is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (end_6) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    first_1 <= mac_first;
    last_1 <= mac_last;
    backward_1 <= backward;
    parity_1 <= parity;
    member_1 <= member;
    entry_1 <= entry;
    slot_1 <= mac_slot;
    first_2 <= first_1;
    last_2 <= last_1;
    backward_2 <= backward_1;
    parity_2 <= parity_1;
    member_2 <= member_1;
    entry_2 <= entry_1;
    slot_2 <= slot_1;
    first_3 <= first_2;
    last_3 <= last_2;
    backward_3 <= backward_2;
    parity_3 <= parity_2;
    member_3 <= member_2;
    entry_3 <= entry_2;
    slot_3 <= slot_2;
    last_4 <= last_3;
    backward_4 <= backward_3;
    parity_4 <= parity_3;
    member_4 <= member_3;
    entry_4 <= entry_3;
    slot_4 <= slot_3;
    last_5 <= last_4;
    backward_5 <= backward_4;
    parity_5 <= parity_4;
    member_5 <= member_4;
    entry_5 <= entry_4;
    slot_5 <= slot_4;
  end

  // operands: L[i][k] Z[k] forward, conj(L[k][i]) Y[k] backward
  assign lower_read_index = mac_lower;
  assign operand_read_index = STORE_BITS'({member, term});
  assign pivot_read_index = STORE_BITS'({member, entry});
  assign multiply_conj = backward;

  always_comb begin
    if (mac_dummy) begin
      multiply_a_re = 24'd0;
      multiply_a_im = 24'd0;
      multiply_b_re = 32'd0;
      multiply_b_im = 32'd0;
    end else begin
      multiply_a_re = lower_read_re;
      multiply_a_im = lower_read_im;
      if (operand_bypass) begin
        multiply_b_re = result_re;
        multiply_b_im = result_im;
      end else begin
        multiply_b_re = operand_read_re;
        multiply_b_im = operand_read_im;
      end
    end
  end

  // Z' = Z r >> (p - 13), taken by the scaling multiplier on the first backward
  // term; p is at least 14, because every pivot is at least 2^14
  assign scale_operand_re = pivot_bypass ? result_re : pivot_read_re;
  assign scale_operand_im = pivot_bypass ? result_im : pivot_read_im;
  assign scale_inverse = inverse[entry];
  assign scale_shift = exponent[entry] - 5'd13;

  // accumulator start: H << shH forward, Z' from the scaling multiplier backward
  assign base_re = 32'($signed(ram_rdata[23:12]));
  assign base_im = 32'($signed(ram_rdata[11:0]));
  assign base_shift = shift;
  assign base_direct = backward_3;

  // accumulator controls, a cycle ahead of their term
  assign accumulate = valid_3;
  assign accumulate_first = first_3;

  assign vector_write = write_final;
  assign vector_write_index = STORE_BITS'({member_5, entry_5});

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUP; g++) begin
      for (int i = 0; i < 8; i++) begin
        if (start) begin
          vector_final[g][i] <= 1'b0;
        end else if (write_final && (32'(member_5) == g) && (32'(entry_5) == i)) begin
          vector_final[g][i] <= 1'b1;
          vector_solved[g][i] <= write_backward;
          vector_parity[g][i] <= parity_5;
        end
      end
    end
  end

  // largest |Re Y| or |Im Y|
  always_ff @(posedge datapath_clk) begin
    if (magnitude(result_re) > magnitude(result_im)) begin
      peak <= magnitude(result_re);
    end else begin
      peak <= magnitude(result_im);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= write_final && write_backward;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      y_max <= 32'd0;
    end else if (start) begin
      y_max <= 32'd0;
    end else if (peak_valid && (peak > y_max)) begin
      y_max <= peak;
    end
  end

  // ram port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= (mac_issue && mac_first && !backward) || (write_final && write_backward) || load_issue;
      ram_we <= write_final && write_backward;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (mac_issue && mac_first && !backward) begin
      ram_addr <= {1'b0, entry, mac_slot};
    end else if (write_final && write_backward) begin
      ram_addr <= {1'b0, entry_5, slot_5};
    end else if (load_count < 6'd28) begin
      ram_addr <= LOWER_BASE + 8'(load_count);
    end else begin
      ram_addr <= PIVOT_BASE + 8'(load_count - 6'd28);
    end
    ram_wdata <= {result_re, result_im};
  end

endmodule
