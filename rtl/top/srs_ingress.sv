module srs_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic         srs_valid,
  output logic         srs_ready,
  input  logic [191:0] srs_data,
  input  logic [2:0]   srs_user,
  input  logic [7:0]   srs_rbg,
  input  logic [2:0]   srs_row,

  input  logic [23:0]  cfg_loading,
  input  logic [15:0]  cfg_floor,
  input  logic         cfg_ready,
  input  logic         grant,
  input  logic         bist_hold,

  output logic         out_valid,
  output logic [191:0] out_data,
  output logic [2:0]   out_user,
  output logic [2:0]   out_row,
  output logic [7:0]   out_rbg,

  output logic         open_pulse,
  output logic [23:0]  open_loading,
  output logic [15:0]  open_floor,
  output logic         busy,
  output logic         order_error,
  output logic         padded
);

  localparam logic [10:0] IDLE_LIMIT = 11'd1024;

  // port capture
  logic         port_valid;
  logic         port_taken;
  logic [191:0] port_data;
  logic [2:0]   port_user;
  logic [7:0]   port_rbg;
  logic [2:0]   port_row;
  logic [39:0]  port_cfg;
  logic         port_granted;
  logic         beat_in;
  logic         hold_taken;
  logic         hold_load;

  // skid register
  logic         hold_valid;
  logic         hold_granted;
  logic [191:0] hold_data;
  logic [2:0]   hold_user;
  logic [7:0]   hold_rbg;
  logic [2:0]   hold_row;
  logic [39:0]  hold_cfg;

  // order state
  logic         rbg_open;
  logic [5:0]   expect_index;
  logic [7:0]   open_rbg;
  logic         pad_active;
  logic         pad_zero;
  logic [10:0]  idle_count;
  logic [1:0]   out_gap;

  logic         step;
  logic         hold_first;
  logic         hold_match;
  logic         accept;
  logic         start_rbg;
  logic         drop;
  logic         pad_beat;
  logic         pad_start;
  logic         timeout;
  logic         emit;
  logic         consume;
  logic         open_next;
  logic         pad_next;
  logic         ready_next;
  logic         ready_q;
  logic         beat_in_q;

  always_ff @(posedge clk) begin
    port_valid <= srs_valid;
    port_data <= srs_data;
    port_user <= srs_user;
    port_rbg <= srs_rbg;
    port_row <= srs_row;
    port_cfg <= {cfg_loading, cfg_floor};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_taken <= 1'b0;
      hold_taken <= 1'b0;
      port_granted <= 1'b0;
    end else begin
      port_taken <= ready_q;
      hold_taken <= ready_q;
      // taken on the grant, not into an open RBG
      port_granted <= ready_q && !rbg_open;
    end
  end

  // hold_taken is a copy of port_taken for the 245 enables of the skid
  // register, which keeps their buffer tree off the order decisions
  assign beat_in = port_valid && port_taken;
  assign hold_load = port_valid && hold_taken;

  // decisions on the held beat
  assign step = out_gap == 2'd0;
  assign hold_first = hold_user == 3'd0 && hold_row == 3'd0;
  assign hold_match = {hold_user, hold_row} == expect_index && hold_rbg == open_rbg;

  // A first beat that srs_ready took on the grant starts on that grant, because the grant and the BIST
  // request can change before the beat reaches the skid register. A first beat that broke an open RBG
  // waits for a grant of its own. Neither waits for BIST, which waits for the RBG instead.
  assign accept = step && hold_valid && !pad_active && rbg_open && hold_match;
  assign start_rbg = step && hold_valid && !pad_active && !rbg_open && hold_first && (hold_granted || grant);
  assign drop = step && hold_valid && !pad_active && (rbg_open ? !hold_match : !hold_first);

  // the timeout waits while a beat may be on its way in, so that a beat taken at the limit joins its RBG
  assign timeout = rbg_open && !pad_active && !hold_valid && !beat_in && !ready_q && bist_hold && idle_count == IDLE_LIMIT;
  assign pad_start = (drop && rbg_open) || timeout;
  assign pad_beat = step && pad_active;
  assign emit = accept || start_rbg || pad_beat;

  // a first beat that breaks an open RBG stays held until the padding ends
  assign consume = accept || start_rbg || (drop && !(rbg_open && hold_first));

  assign open_next = start_rbg || (rbg_open && !((accept || pad_beat) && expect_index == 6'd63));
  assign pad_next = pad_start || (pad_active && !(pad_beat && expect_index == 6'd63));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_granted <= 1'b0;
    end else if (beat_in) begin
      hold_valid <= 1'b1;
      hold_granted <= port_granted;
    end else if (consume) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data <= port_data;
      hold_user <= port_user;
      hold_rbg <= port_rbg;
      hold_row <= port_row;
      hold_cfg <= port_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbg_open <= 1'b0;
      expect_index <= 6'd0;
      open_rbg <= 8'd0;
      pad_active <= 1'b0;
      pad_zero <= 1'b0;
      idle_count <= 11'd0;
      out_gap <= 2'd0;
    end else begin
      rbg_open <= open_next;
      pad_active <= pad_next;
      pad_zero <= pad_next;
      if (start_rbg) begin
        expect_index <= 6'd1;
        open_rbg <= hold_rbg;
      end else if (accept || pad_beat) begin
        expect_index <= expect_index + 6'd1;
      end
      if (beat_in || !rbg_open) begin
        idle_count <= 11'd0;
      end else if (idle_count != IDLE_LIMIT) begin
        idle_count <= idle_count + 11'd1;
      end
      if (emit) begin
        out_gap <= 2'd3;
      end else if (out_gap != 2'd0) begin
        out_gap <= out_gap - 2'd1;
      end
    end
  end

  // beat to the row DFT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      open_pulse <= 1'b0;
      order_error <= 1'b0;
      padded <= 1'b0;
    end else begin
      out_valid <= emit;
      open_pulse <= start_rbg;
      order_error <= drop;
      padded <= pad_start;
    end
  end

  // The beat loads every cycle without an enable, since the row DFT reads it
  // only with out_valid. The padding mux has its own copy of pad_active, so
  // that the 192 data bits keep their load off the order decisions.
  always_ff @(posedge clk) begin
    out_data <= pad_zero ? 192'd0 : hold_data;
    out_user <= pad_active ? expect_index[5:3] : hold_user;
    out_row <= pad_active ? expect_index[2:0] : hold_row;
    out_rbg <= start_rbg ? hold_rbg : open_rbg;
  end

  always_ff @(posedge clk) begin
    if (start_rbg) begin
      open_loading <= hold_cfg[39:16];
      open_floor <= hold_cfg[15:0];
    end
  end

  // a taken beat keeps BIST waiting until it has left the skid register
  assign busy = rbg_open || pad_active || beat_in || hold_valid;

  // srs_ready pulses for one cycle and stays low for three after each beat.
  // One beat in four cycles matches the merge, so the partitions start 256
  // cycles apart and the merge never falls behind a round.
  assign ready_next = cfg_ready && !ready_q && !beat_in && !beat_in_q && (!hold_valid || consume) && !pad_next && (open_next || (grant && !bist_hold));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_in_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      beat_in_q <= beat_in;
    end
  end

  // The reset clears the port at once rather than at the next clock edge.
  // port_rst_n is a copy of the core reset with no other load.
  assign srs_ready = ready_q && port_rst_n;

  // order checks
  always_ff @(posedge clk) begin
    assert (!(rst_n && step && hold_valid && hold_granted && hold_first && !start_rbg))
      else $error("%m: a first beat taken on the grant was not started at its step");
    assert (!(rst_n && pad_start && (beat_in || ready_q)))
      else $error("%m: padding started with a beat on its way in");
  end

endmodule
