module config_link (
  input  logic        clk,
  input  logic        rst_n,

  // from the APB domain
  input  logic        request,
  input  logic [23:0] hold_loading,
  input  logic [15:0] hold_floor,
  input  logic        hold_clear,
  output logic        acknowledge,

  // core configuration
  output logic [23:0] cfg_loading,
  output logic [15:0] cfg_floor,
  output logic        cfg_ready,
  output logic        clear,

  // core state to copy
  input  logic [3:0]  flags,
  input  logic [15:0] order_errors,
  input  logic [15:0] padded_rbgs,
  input  logic [15:0] pivot_clamps,
  input  logic [15:0] zero_norms,
  input  logic [31:0] rbgs_done,
  input  logic [15:0] rbg_cycles_max,
  input  logic [23:0] phase,

  // snapshot for the APB domain
  output logic [8:0]  snap_status,
  output logic [15:0] snap_order_errors,
  output logic [15:0] snap_padded_rbgs,
  output logic [15:0] snap_pivot_clamps,
  output logic [15:0] snap_zero_norms,
  output logic [31:0] snap_rbgs_done,
  output logic [15:0] snap_rbg_cycles_max,
  output logic [23:0] snap_phase
);

  logic       request_sync;
  logic       take;
  logic [5:0] settle;
  logic [3:0] spread;
  logic       cfg_loaded;

  sync_bit u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  // After a core reset the APB side of the handshake is reset one apb_pclk
  // edge later at most; requests are ignored until that has been seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 6'd0;
    end else if (settle != 6'd63) begin
      settle <= settle + 6'd1;
    end
  end

  // Nothing is taken while the core reset is asserted, because the link
  // reset clears the holding register during it.
  assign take = rst_n && settle == 6'd63 && request_sync != acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      cfg_loaded <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear <= take && hold_clear;
      if (take) begin
        acknowledge <= !acknowledge;
        cfg_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_loading <= hold_loading;
      cfg_floor <= hold_floor;
    end
  end

  // cfg_ready follows cfg_loaded once the value has passed the deal stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spread <= 4'd0;
      cfg_ready <= 1'b0;
    end else begin
      if (cfg_loaded && spread != 4'd15) begin
        spread <= spread + 4'd1;
      end
      cfg_ready <= spread == 4'd15;
    end
  end

  // snapshot, renewed with each request
  // It has no reset, so a core reset never changes it while the APB side may
  // copy it. The APB copies are cleared by the link reset instead, and the
  // first copy after a reset comes from a take after the release.
  always_ff @(posedge clk) begin
    if (take) begin
      snap_status <= {1'b1, 4'd0, flags};
      snap_order_errors <= order_errors;
      snap_padded_rbgs <= padded_rbgs;
      snap_pivot_clamps <= pivot_clamps;
      snap_zero_norms <= zero_norms;
      snap_rbgs_done <= rbgs_done;
      snap_rbg_cycles_max <= rbg_cycles_max;
      snap_phase <= phase;
    end
  end

endmodule
