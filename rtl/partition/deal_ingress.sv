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
  output logic [31:0]  buffer_cfg_floor
);

  logic         waiting_union;
  logic [6:0]   beat_count;
  logic [2:0]   drain;
  logic [127:0] rest;
  logic [1:0]   words_left;
  logic         take;
  logic         first_beat;
  logic         unit_clock_enable;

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

      // the last word is written three cycles after its beat is taken
      if (beat_count == 7'd64 && drain != 3'd4) begin
        drain <= drain + 3'd1;
      end
      if (drain == 3'd4) begin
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

  // channel RAM writes, word 0 straight from the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      words_left <= '0;
    end else begin
      ram_ce <= take || words_left != 2'd0;
      if (take) begin
        words_left <= 2'd2;
      end else if (words_left != 2'd0) begin
        words_left <= words_left - 2'd1;
      end
    end
  end

  // the word shift loads only while a beat is in flight, and synthesis turns that enable into its clock gate
  assign unit_clock_enable = take || words_left != 2'd0;

  always_ff @(posedge clk) begin
    if (unit_clock_enable) begin
      if (take) begin
        ram_addr <= {deal_user, 4'd0} + {1'b0, deal_user, 3'd0} + {4'd0, deal_row, 1'b0} + {5'd0, deal_row};
        ram_wdata <= deal_data[63:0];
        ram_buffer <= load_buffer;
        rest <= deal_data[191:64];
      end else begin
        ram_addr <= ram_addr + 8'd1;
        ram_wdata <= rest[63:0];
        rest[63:0] <= rest[127:64];
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!(rst_n && (take || words_left != 2'd0) && !unit_clock_enable))
      else $error("deal_ingress: beat in flight with the word shift disabled");
    assert (!(rst_n && unit_clock_enable && !take && words_left == 2'd0))
      else $error("deal_ingress: word shift enabled with no beat in flight");
  end

endmodule
