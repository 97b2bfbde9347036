module apb_regs (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        link_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake with the core
  output logic        request,
  output logic [23:0] hold_loading,
  output logic [15:0] hold_floor,
  output logic        hold_clear,
  input  logic        acknowledge,

  // core snapshot, stable while a request is outstanding
  input  logic [8:0]  snap_status,
  input  logic [15:0] snap_order_errors,
  input  logic [15:0] snap_padded_rbgs,
  input  logic [15:0] snap_pivot_clamps,
  input  logic [15:0] snap_zero_norms,
  input  logic [31:0] snap_rbgs_done,
  input  logic [15:0] snap_rbg_cycles_max,
  input  logic [23:0] snap_phase
);

  localparam logic [31:0] BLOCK_ID = 32'h5052_4301;
  localparam logic [23:0] LOADING_RESET = 24'h000100;
  localparam logic [15:0] FLOOR_RESET = 16'h0010;

  logic        ready_q;
  logic [23:0] cfg_loading;
  logic [15:0] cfg_floor;
  logic        clear_pending;
  logic        access;
  logic        write;
  logic        error;
  logic [31:0] read_value;
  logic [9:0]  word;

  logic        acknowledge_sync;
  logic [2:0]  settle;
  logic [2:0]  pause;
  logic        busy;
  logic        start;
  logic        finish;

  logic [8:0]  shadow_status;
  logic [15:0] shadow_order_errors;
  logic [15:0] shadow_padded_rbgs;
  logic [15:0] shadow_pivot_clamps;
  logic [15:0] shadow_zero_norms;
  logic [31:0] shadow_rbgs_done;
  logic [15:0] shadow_rbg_cycles_max;
  logic [23:0] shadow_phase;

  // pready falls with the reset itself and rises two cycles after release
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign apb_pready = ready_q && apb_rst_n;

  // decode
  assign word = apb_paddr[11:2];
  assign access = apb_psel && apb_penable && apb_pready;

  always_comb begin
    error = 1'b0;
    read_value = 32'd0;
    if (apb_paddr[1:0] != 2'd0 || word > 10'd11) begin
      error = 1'b1;
    end else begin
      case (word)
        10'd0: begin
          read_value = BLOCK_ID;
          error = apb_pwrite;
        end
        10'd1: begin
          read_value = 32'd0;
        end
        10'd2: begin
          read_value = {8'd0, cfg_loading};
        end
        10'd3: begin
          read_value = {16'd0, cfg_floor};
        end
        10'd4: begin
          read_value = {23'd0, shadow_status};
          error = apb_pwrite;
        end
        10'd5: begin
          read_value = {16'd0, shadow_order_errors};
          error = apb_pwrite;
        end
        10'd6: begin
          read_value = {16'd0, shadow_padded_rbgs};
          error = apb_pwrite;
        end
        10'd7: begin
          read_value = {16'd0, shadow_pivot_clamps};
          error = apb_pwrite;
        end
        10'd8: begin
          read_value = {16'd0, shadow_zero_norms};
          error = apb_pwrite;
        end
        10'd9: begin
          read_value = shadow_rbgs_done;
          error = apb_pwrite;
        end
        10'd10: begin
          read_value = {16'd0, shadow_rbg_cycles_max};
          error = apb_pwrite;
        end
        default: begin
          read_value = {8'd0, shadow_phase};
          error = apb_pwrite;
        end
      endcase
    end
    if (error || apb_pwrite) begin
      read_value = 32'd0;
    end
  end

  assign write = access && apb_pwrite && !error;

  // Read data and the error flag are registered in every selected cycle, so
  // they are ready in the access phase with no wait state.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (apb_psel) begin
      apb_prdata <= read_value;
      apb_pslverr <= error;
    end
  end

  // registers
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      cfg_loading <= LOADING_RESET;
      cfg_floor <= FLOOR_RESET;
    end else begin
      if (write && word == 10'd2) begin
        cfg_loading <= apb_pwdata[23:0];
      end
      if (write && word == 10'd3) begin
        cfg_floor <= apb_pwdata[15:0];
      end
    end
  end

  // transfers to the core
  // These flip-flops follow the core reset only, so an APB reset never
  // cuts a transfer short and a clear that has been written still reaches
  // the core.
  sync_bit u_acknowledge_sync (
    .clk(apb_pclk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  assign start = !busy && settle == 3'd7 && pause == 3'd0;
  // busy is still set at the first edge of a link reset, so finish is masked
  // there to keep the shadows from loading in a core reset.
  assign finish = link_rst_n && busy && acknowledge_sync == request;

  always_ff @(posedge apb_pclk) begin
    if (!link_rst_n) begin
      settle <= 3'd0;
      pause <= 3'd0;
      busy <= 1'b0;
      request <= 1'b0;
      clear_pending <= 1'b0;
      // The core may still take an outstanding transfer at the first edge of
      // a link reset, so the holding register is cleared a cycle later then.
      if (!busy) begin
        hold_loading <= LOADING_RESET;
        hold_floor <= FLOOR_RESET;
        hold_clear <= 1'b0;
      end
    end else begin
      if (settle != 3'd7) begin
        settle <= settle + 3'd1;
      end
      if (finish) begin
        pause <= 3'd4;
      end else if (pause != 3'd0) begin
        pause <= pause - 3'd1;
      end
      if (start) begin
        busy <= 1'b1;
        request <= !request;
        hold_loading <= cfg_loading;
        hold_floor <= cfg_floor;
        hold_clear <= clear_pending;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (write && word == 10'd1 && apb_pwdata[0]) begin
        clear_pending <= 1'b1;
      end else if (start) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // snapshot copies
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      shadow_status <= 9'd0;
      shadow_order_errors <= 16'd0;
      shadow_padded_rbgs <= 16'd0;
      shadow_pivot_clamps <= 16'd0;
      shadow_zero_norms <= 16'd0;
      shadow_rbgs_done <= 32'd0;
      shadow_rbg_cycles_max <= 16'd0;
      shadow_phase <= 24'd0;
    end else if (finish) begin
      shadow_status <= snap_status;
      shadow_order_errors <= snap_order_errors;
      shadow_padded_rbgs <= snap_padded_rbgs;
      shadow_pivot_clamps <= snap_pivot_clamps;
      shadow_zero_norms <= snap_zero_norms;
      shadow_rbgs_done <= snap_rbgs_done;
      shadow_rbg_cycles_max <= snap_rbg_cycles_max;
      shadow_phase <= snap_phase;
    end else if (!link_rst_n) begin
      shadow_status <= 9'd0;
      shadow_order_errors <= 16'd0;
      shadow_padded_rbgs <= 16'd0;
      shadow_pivot_clamps <= 16'd0;
      shadow_zero_norms <= 16'd0;
      shadow_rbgs_done <= 32'd0;
      shadow_rbg_cycles_max <= 16'd0;
      shadow_phase <= 24'd0;
    end
  end

  // copy check
  always_ff @(posedge apb_pclk) begin
    assert (!(apb_rst_n && finish && !link_rst_n))
      else $error("%m: shadow registers loaded while the link reset is asserted");
  end

endmodule
