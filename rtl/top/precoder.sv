module precoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         srs_valid,
  output logic         srs_ready,
  input  logic [191:0] srs_data,
  input  logic [2:0]   srs_user,
  input  logic [7:0]   srs_rbg,
  input  logic [2:0]   srs_row,
  output logic         weight_valid,
  input  logic         weight_ready,
  output logic [255:0] weight_data,
  output logic [2:0]   weight_user,
  output logic [7:0]   weight_rbg,
  output logic [2:0]   weight_row,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic port_rst_n;
  logic apb_rst_n;
  logic link_rst_n;

  // configuration and status
  logic [23:0]  cfg_loading;
  logic [15:0]  cfg_floor;
  logic         cfg_ready;
  logic         clear;
  logic         request;
  logic         acknowledge;
  logic [23:0]  hold_loading;
  logic [15:0]  hold_floor;
  logic         hold_clear;
  logic [3:0]   flags;
  logic [15:0]  order_errors;
  logic [15:0]  padded_rbgs;
  logic [15:0]  pivot_clamps;
  logic [15:0]  zero_norms;
  logic [31:0]  rbgs_done;
  logic [15:0]  rbg_cycles_max;
  logic [8:0]   snap_status;
  logic [15:0]  snap_order_errors;
  logic [15:0]  snap_padded_rbgs;
  logic [15:0]  snap_pivot_clamps;
  logic [15:0]  snap_zero_norms;
  logic [31:0]  snap_rbgs_done;
  logic [15:0]  snap_rbg_cycles_max;
  logic [23:0]  snap_phase;

  // BIST
  logic         mbist_request;
  logic [1:0]   bist_state;
  logic [31:0]  bist_fail_flags;
  logic         bist_hold;
  logic         bist_run;

  // ingress and row DFT
  logic         ingress_valid;
  logic [191:0] ingress_data;
  logic [2:0]   ingress_user;
  logic [2:0]   ingress_row;
  logic [7:0]   ingress_rbg;
  logic         open_pulse;
  logic [23:0]  open_loading;
  logic [15:0]  open_floor;
  logic         ingress_busy;
  logic         order_error;
  logic         padded;
  logic         grant;

  logic         row_valid;
  logic [191:0] row_data;
  logic [2:0]   row_user;
  logic [2:0]   row_row;
  logic [7:0]   row_rbg;

  // corner turn and column DFT
  logic         turn_valid;
  logic [191:0] turn_data;
  logic [2:0]   turn_user;
  logic [2:0]   turn_column;
  logic [7:0]   turn_rbg;

  logic         beam_valid;
  logic [191:0] beam_data;
  logic [2:0]   beam_user;
  logic [2:0]   beam_column;
  logic [7:0]   beam_rbg;

  // deal and its stages, index 0 is the deal output
  logic         deal_busy;
  logic         dealt;
  logic [2:0]   dealt_partition;
  logic         stage_reset_n [0:4];
  logic         stage_valid [0:4];
  logic [2:0]   stage_partition [0:4];
  logic [191:0] stage_data [0:4];
  logic [2:0]   stage_user [0:4];
  logic [7:0]   stage_rbg [0:4];
  logic [2:0]   stage_row [0:4];
  logic [23:0]  stage_loading [0:4];
  logic [15:0]  stage_floor [0:4];
  logic         stage_bist_start [0:4];
  logic [7:0]   stage_ready [0:4];
  logic [7:0]   stage_idle [0:4];

  // merge stages, index 0 enters column 0 and index 4 leaves column 3
  logic         chain_valid [0:4];
  logic [255:0] chain_data [0:4];
  logic [2:0]   chain_user [0:4];
  logic [7:0]   chain_rbg [0:4];
  logic [2:0]   chain_row [0:4];
  logic [23:0]  chain_phase [0:4];
  logic [7:0]   chain_pivot_clamp [0:4];
  logic [7:0]   chain_zero_norm [0:4];
  logic [7:0]   chain_rbg_done [0:4];
  logic [127:0] chain_rbg_cycles [0:4];
  logic [7:0]   chain_bist_done [0:4];
  logic [31:0]  chain_bist_fail [0:4];
  logic         credit [0:4];
  logic [2:0]   credit_partition [0:4];
  logic         merge_room;
  logic         merge_empty;

  // partition pins
  logic [7:0]   deal_valid;
  logic [7:0]   deal_ready;
  logic [7:0]   status_idle;
  logic [7:0]   merge_ready;
  logic [7:0]   merge_valid;
  logic [255:0] merge_data [0:7];
  logic [2:0]   merge_user [0:7];
  logic [7:0]   merge_rbg [0:7];
  logic [2:0]   merge_row [0:7];
  logic [2:0]   status_phase [0:7];
  logic [7:0]   status_pivot_clamp;
  logic [7:0]   status_zero_norm;
  logic [7:0]   status_rbg_done;
  logic [15:0]  status_rbg_cycles [0:7];
  logic [7:0]   bist_done;
  logic [3:0]   bist_fail [0:7];

  // clk chain k enters chain k mod 2 of partition k/2 straight from its input; the spine's
  // share of each chain and the scan outputs are stitched in the layout
  assign scan_out = 17'd0;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_port_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(port_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(apb_pclk),
    .rst_in_n(apb_presetn),
    .rst_out_n(apb_rst_n)
  );

  reset_sync u_link_reset (
    .clk(apb_pclk),
    .rst_in_n(rst_n),
    .rst_out_n(link_rst_n)
  );

  // registers and crossings
  apb_regs u_apb_regs (
    .apb_pclk(apb_pclk),
    .apb_rst_n(apb_rst_n),
    .link_rst_n(link_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .hold_loading(hold_loading),
    .hold_floor(hold_floor),
    .hold_clear(hold_clear),
    .acknowledge(acknowledge),
    .snap_status(snap_status),
    .snap_order_errors(snap_order_errors),
    .snap_padded_rbgs(snap_padded_rbgs),
    .snap_pivot_clamps(snap_pivot_clamps),
    .snap_zero_norms(snap_zero_norms),
    .snap_rbgs_done(snap_rbgs_done),
    .snap_rbg_cycles_max(snap_rbg_cycles_max),
    .snap_phase(snap_phase)
  );

  config_link u_config_link (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(request),
    .hold_loading(hold_loading),
    .hold_floor(hold_floor),
    .hold_clear(hold_clear),
    .acknowledge(acknowledge),
    .cfg_loading(cfg_loading),
    .cfg_floor(cfg_floor),
    .cfg_ready(cfg_ready),
    .clear(clear),
    .flags(flags),
    .order_errors(order_errors),
    .padded_rbgs(padded_rbgs),
    .pivot_clamps(pivot_clamps),
    .zero_norms(zero_norms),
    .rbgs_done(rbgs_done),
    .rbg_cycles_max(rbg_cycles_max),
    .phase(chain_phase[4]),
    .snap_status(snap_status),
    .snap_order_errors(snap_order_errors),
    .snap_padded_rbgs(snap_padded_rbgs),
    .snap_pivot_clamps(snap_pivot_clamps),
    .snap_zero_norms(snap_zero_norms),
    .snap_rbgs_done(snap_rbgs_done),
    .snap_rbg_cycles_max(snap_rbg_cycles_max),
    .snap_phase(snap_phase)
  );

  status_counters u_status_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear(clear),
    .order_error(order_error),
    .padded(padded),
    .pivot_clamp(chain_pivot_clamp[4]),
    .zero_norm(chain_zero_norm[4]),
    .rbg_done(chain_rbg_done[4]),
    .rbg_cycles(chain_rbg_cycles[4]),
    .flags(flags),
    .order_errors(order_errors),
    .padded_rbgs(padded_rbgs),
    .pivot_clamps(pivot_clamps),
    .zero_norms(zero_norms),
    .rbgs_done(rbgs_done),
    .rbg_cycles_max(rbg_cycles_max)
  );

  // TAP and memory BIST
  tap_controller u_tap_controller (
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .mbist_request(mbist_request),
    .bist_state(bist_state),
    .bist_fail(bist_fail_flags)
  );

  bist_control u_bist_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_request(mbist_request),
    .partition_idle(stage_idle[0]),
    .spine_idle(!ingress_busy && !deal_busy && merge_empty),
    .bist_done(chain_bist_done[4]),
    .bist_fail(chain_bist_fail[4]),
    .state(bist_state),
    .fail(bist_fail_flags),
    .hold(bist_hold),
    .start(bist_run)
  );

  // ingress and the two DFT passes
  srs_ingress u_srs_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .srs_valid(srs_valid),
    .srs_ready(srs_ready),
    .srs_data(srs_data),
    .srs_user(srs_user),
    .srs_rbg(srs_rbg),
    .srs_row(srs_row),
    .cfg_loading(cfg_loading),
    .cfg_floor(cfg_floor),
    .cfg_ready(cfg_ready),
    .grant(grant),
    .bist_hold(bist_hold),
    .out_valid(ingress_valid),
    .out_data(ingress_data),
    .out_user(ingress_user),
    .out_row(ingress_row),
    .out_rbg(ingress_rbg),
    .open_pulse(open_pulse),
    .open_loading(open_loading),
    .open_floor(open_floor),
    .busy(ingress_busy),
    .order_error(order_error),
    .padded(padded)
  );

  dft_row u_dft_row (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(ingress_valid),
    .in_data(ingress_data),
    .in_user(ingress_user),
    .in_row(ingress_row),
    .in_rbg(ingress_rbg),
    .out_valid(row_valid),
    .out_data(row_data),
    .out_user(row_user),
    .out_row(row_row),
    .out_rbg(row_rbg)
  );

  corner_turn u_corner_turn (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(row_valid),
    .in_data(row_data),
    .in_user(row_user),
    .in_row(row_row),
    .in_rbg(row_rbg),
    .out_valid(turn_valid),
    .out_data(turn_data),
    .out_user(turn_user),
    .out_column(turn_column),
    .out_rbg(turn_rbg)
  );

  dft_column u_dft_column (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(turn_valid),
    .in_data(turn_data),
    .in_user(turn_user),
    .in_column(turn_column),
    .in_rbg(turn_rbg),
    .out_valid(beam_valid),
    .out_data(beam_data),
    .out_user(beam_user),
    .out_column(beam_column),
    .out_rbg(beam_rbg)
  );

  // deal
  deal u_deal (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(beam_valid),
    .in_data(beam_data),
    .in_user(beam_user),
    .in_column(beam_column),
    .in_rbg(beam_rbg),
    .open_pulse(open_pulse),
    .open_loading(open_loading),
    .open_floor(open_floor),
    .grant(grant),
    .busy(deal_busy),
    .ready_seen(stage_ready[0]),
    .merge_room(merge_room),
    .bist_start(bist_run),
    .dealt(dealt),
    .dealt_partition(dealt_partition),
    .bus_valid(stage_valid[0]),
    .bus_partition(stage_partition[0]),
    .bus_data(stage_data[0]),
    .bus_user(stage_user[0]),
    .bus_rbg(stage_rbg[0]),
    .bus_row(stage_row[0]),
    .bus_loading(stage_loading[0]),
    .bus_floor(stage_floor[0]),
    .bus_bist_start(stage_bist_start[0])
  );

  assign stage_reset_n[0] = core_rst_n;
  assign stage_ready[4] = 8'd0;
  assign stage_idle[4] = 8'd0;

  // deal stages, one per partition column
  deal_stage #(
    .COLUMN(0)
  ) u_deal_stage_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear_n(rst_n),
    .test_mode(test_mode),
    .reset_in_n(stage_reset_n[0]),
    .in_valid(stage_valid[0]),
    .in_partition(stage_partition[0]),
    .in_data(stage_data[0]),
    .in_user(stage_user[0]),
    .in_rbg(stage_rbg[0]),
    .in_row(stage_row[0]),
    .in_loading(stage_loading[0]),
    .in_floor(stage_floor[0]),
    .in_bist_start(stage_bist_start[0]),
    .ready_west(stage_ready[0]),
    .idle_west(stage_idle[0]),
    .reset_out_n(stage_reset_n[1]),
    .out_valid(stage_valid[1]),
    .out_partition(stage_partition[1]),
    .out_data(stage_data[1]),
    .out_user(stage_user[1]),
    .out_rbg(stage_rbg[1]),
    .out_row(stage_row[1]),
    .out_loading(stage_loading[1]),
    .out_floor(stage_floor[1]),
    .out_bist_start(stage_bist_start[1]),
    .ready_east(stage_ready[1]),
    .idle_east(stage_idle[1]),
    .deal_valid(deal_valid[1:0]),
    .deal_ready(deal_ready[1:0]),
    .status_idle(status_idle[1:0])
  );

  deal_stage #(
    .COLUMN(1)
  ) u_deal_stage_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear_n(rst_n),
    .test_mode(test_mode),
    .reset_in_n(stage_reset_n[1]),
    .in_valid(stage_valid[1]),
    .in_partition(stage_partition[1]),
    .in_data(stage_data[1]),
    .in_user(stage_user[1]),
    .in_rbg(stage_rbg[1]),
    .in_row(stage_row[1]),
    .in_loading(stage_loading[1]),
    .in_floor(stage_floor[1]),
    .in_bist_start(stage_bist_start[1]),
    .ready_west(stage_ready[1]),
    .idle_west(stage_idle[1]),
    .reset_out_n(stage_reset_n[2]),
    .out_valid(stage_valid[2]),
    .out_partition(stage_partition[2]),
    .out_data(stage_data[2]),
    .out_user(stage_user[2]),
    .out_rbg(stage_rbg[2]),
    .out_row(stage_row[2]),
    .out_loading(stage_loading[2]),
    .out_floor(stage_floor[2]),
    .out_bist_start(stage_bist_start[2]),
    .ready_east(stage_ready[2]),
    .idle_east(stage_idle[2]),
    .deal_valid(deal_valid[3:2]),
    .deal_ready(deal_ready[3:2]),
    .status_idle(status_idle[3:2])
  );

  deal_stage #(
    .COLUMN(2)
  ) u_deal_stage_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear_n(rst_n),
    .test_mode(test_mode),
    .reset_in_n(stage_reset_n[2]),
    .in_valid(stage_valid[2]),
    .in_partition(stage_partition[2]),
    .in_data(stage_data[2]),
    .in_user(stage_user[2]),
    .in_rbg(stage_rbg[2]),
    .in_row(stage_row[2]),
    .in_loading(stage_loading[2]),
    .in_floor(stage_floor[2]),
    .in_bist_start(stage_bist_start[2]),
    .ready_west(stage_ready[2]),
    .idle_west(stage_idle[2]),
    .reset_out_n(stage_reset_n[3]),
    .out_valid(stage_valid[3]),
    .out_partition(stage_partition[3]),
    .out_data(stage_data[3]),
    .out_user(stage_user[3]),
    .out_rbg(stage_rbg[3]),
    .out_row(stage_row[3]),
    .out_loading(stage_loading[3]),
    .out_floor(stage_floor[3]),
    .out_bist_start(stage_bist_start[3]),
    .ready_east(stage_ready[3]),
    .idle_east(stage_idle[3]),
    .deal_valid(deal_valid[5:4]),
    .deal_ready(deal_ready[5:4]),
    .status_idle(status_idle[5:4])
  );

  deal_stage #(
    .COLUMN(3)
  ) u_deal_stage_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear_n(rst_n),
    .test_mode(test_mode),
    .reset_in_n(stage_reset_n[3]),
    .in_valid(stage_valid[3]),
    .in_partition(stage_partition[3]),
    .in_data(stage_data[3]),
    .in_user(stage_user[3]),
    .in_rbg(stage_rbg[3]),
    .in_row(stage_row[3]),
    .in_loading(stage_loading[3]),
    .in_floor(stage_floor[3]),
    .in_bist_start(stage_bist_start[3]),
    .ready_west(stage_ready[3]),
    .idle_west(stage_idle[3]),
    .reset_out_n(stage_reset_n[4]),
    .out_valid(stage_valid[4]),
    .out_partition(stage_partition[4]),
    .out_data(stage_data[4]),
    .out_user(stage_user[4]),
    .out_rbg(stage_rbg[4]),
    .out_row(stage_row[4]),
    .out_loading(stage_loading[4]),
    .out_floor(stage_floor[4]),
    .out_bist_start(stage_bist_start[4]),
    .ready_east(stage_ready[4]),
    .idle_east(stage_idle[4]),
    .deal_valid(deal_valid[7:6]),
    .deal_ready(deal_ready[7:6]),
    .status_idle(status_idle[7:6])
  );

  // merge
  assign chain_valid[0] = 1'b0;
  assign chain_data[0] = 256'd0;
  assign chain_user[0] = 3'd0;
  assign chain_rbg[0] = 8'd0;
  assign chain_row[0] = 3'd0;
  assign chain_phase[0] = 24'd0;
  assign chain_pivot_clamp[0] = 8'd0;
  assign chain_zero_norm[0] = 8'd0;
  assign chain_rbg_done[0] = 8'd0;
  assign chain_rbg_cycles[0] = 128'd0;
  assign chain_bist_done[0] = 8'd0;
  assign chain_bist_fail[0] = 32'd0;

  merge_stage #(
    .COLUMN(0)
  ) u_merge_stage_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(chain_valid[0]),
    .in_data(chain_data[0]),
    .in_user(chain_user[0]),
    .in_rbg(chain_rbg[0]),
    .in_row(chain_row[0]),
    .in_phase(chain_phase[0]),
    .in_pivot_clamp(chain_pivot_clamp[0]),
    .in_zero_norm(chain_zero_norm[0]),
    .in_rbg_done(chain_rbg_done[0]),
    .in_rbg_cycles(chain_rbg_cycles[0]),
    .in_bist_done(chain_bist_done[0]),
    .in_bist_fail(chain_bist_fail[0]),
    .out_valid(chain_valid[1]),
    .out_data(chain_data[1]),
    .out_user(chain_user[1]),
    .out_rbg(chain_rbg[1]),
    .out_row(chain_row[1]),
    .out_phase(chain_phase[1]),
    .out_pivot_clamp(chain_pivot_clamp[1]),
    .out_zero_norm(chain_zero_norm[1]),
    .out_rbg_done(chain_rbg_done[1]),
    .out_rbg_cycles(chain_rbg_cycles[1]),
    .out_bist_done(chain_bist_done[1]),
    .out_bist_fail(chain_bist_fail[1]),
    .credit_in(credit[1]),
    .credit_in_partition(credit_partition[1]),
    .credit_out(credit[0]),
    .credit_out_partition(credit_partition[0]),
    .merge_ready(merge_ready[1:0]),
    .merge_valid(merge_valid[1:0]),
    .merge_data({merge_data[1], merge_data[0]}),
    .merge_user({merge_user[1], merge_user[0]}),
    .merge_rbg({merge_rbg[1], merge_rbg[0]}),
    .merge_row({merge_row[1], merge_row[0]}),
    .status_phase({status_phase[1], status_phase[0]}),
    .status_pivot_clamp(status_pivot_clamp[1:0]),
    .status_zero_norm(status_zero_norm[1:0]),
    .status_rbg_done(status_rbg_done[1:0]),
    .status_rbg_cycles({status_rbg_cycles[1], status_rbg_cycles[0]}),
    .bist_done(bist_done[1:0]),
    .bist_fail({bist_fail[1], bist_fail[0]})
  );

  merge_stage #(
    .COLUMN(1)
  ) u_merge_stage_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(chain_valid[1]),
    .in_data(chain_data[1]),
    .in_user(chain_user[1]),
    .in_rbg(chain_rbg[1]),
    .in_row(chain_row[1]),
    .in_phase(chain_phase[1]),
    .in_pivot_clamp(chain_pivot_clamp[1]),
    .in_zero_norm(chain_zero_norm[1]),
    .in_rbg_done(chain_rbg_done[1]),
    .in_rbg_cycles(chain_rbg_cycles[1]),
    .in_bist_done(chain_bist_done[1]),
    .in_bist_fail(chain_bist_fail[1]),
    .out_valid(chain_valid[2]),
    .out_data(chain_data[2]),
    .out_user(chain_user[2]),
    .out_rbg(chain_rbg[2]),
    .out_row(chain_row[2]),
    .out_phase(chain_phase[2]),
    .out_pivot_clamp(chain_pivot_clamp[2]),
    .out_zero_norm(chain_zero_norm[2]),
    .out_rbg_done(chain_rbg_done[2]),
    .out_rbg_cycles(chain_rbg_cycles[2]),
    .out_bist_done(chain_bist_done[2]),
    .out_bist_fail(chain_bist_fail[2]),
    .credit_in(credit[2]),
    .credit_in_partition(credit_partition[2]),
    .credit_out(credit[1]),
    .credit_out_partition(credit_partition[1]),
    .merge_ready(merge_ready[3:2]),
    .merge_valid(merge_valid[3:2]),
    .merge_data({merge_data[3], merge_data[2]}),
    .merge_user({merge_user[3], merge_user[2]}),
    .merge_rbg({merge_rbg[3], merge_rbg[2]}),
    .merge_row({merge_row[3], merge_row[2]}),
    .status_phase({status_phase[3], status_phase[2]}),
    .status_pivot_clamp(status_pivot_clamp[3:2]),
    .status_zero_norm(status_zero_norm[3:2]),
    .status_rbg_done(status_rbg_done[3:2]),
    .status_rbg_cycles({status_rbg_cycles[3], status_rbg_cycles[2]}),
    .bist_done(bist_done[3:2]),
    .bist_fail({bist_fail[3], bist_fail[2]})
  );

  merge_stage #(
    .COLUMN(2)
  ) u_merge_stage_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(chain_valid[2]),
    .in_data(chain_data[2]),
    .in_user(chain_user[2]),
    .in_rbg(chain_rbg[2]),
    .in_row(chain_row[2]),
    .in_phase(chain_phase[2]),
    .in_pivot_clamp(chain_pivot_clamp[2]),
    .in_zero_norm(chain_zero_norm[2]),
    .in_rbg_done(chain_rbg_done[2]),
    .in_rbg_cycles(chain_rbg_cycles[2]),
    .in_bist_done(chain_bist_done[2]),
    .in_bist_fail(chain_bist_fail[2]),
    .out_valid(chain_valid[3]),
    .out_data(chain_data[3]),
    .out_user(chain_user[3]),
    .out_rbg(chain_rbg[3]),
    .out_row(chain_row[3]),
    .out_phase(chain_phase[3]),
    .out_pivot_clamp(chain_pivot_clamp[3]),
    .out_zero_norm(chain_zero_norm[3]),
    .out_rbg_done(chain_rbg_done[3]),
    .out_rbg_cycles(chain_rbg_cycles[3]),
    .out_bist_done(chain_bist_done[3]),
    .out_bist_fail(chain_bist_fail[3]),
    .credit_in(credit[3]),
    .credit_in_partition(credit_partition[3]),
    .credit_out(credit[2]),
    .credit_out_partition(credit_partition[2]),
    .merge_ready(merge_ready[5:4]),
    .merge_valid(merge_valid[5:4]),
    .merge_data({merge_data[5], merge_data[4]}),
    .merge_user({merge_user[5], merge_user[4]}),
    .merge_rbg({merge_rbg[5], merge_rbg[4]}),
    .merge_row({merge_row[5], merge_row[4]}),
    .status_phase({status_phase[5], status_phase[4]}),
    .status_pivot_clamp(status_pivot_clamp[5:4]),
    .status_zero_norm(status_zero_norm[5:4]),
    .status_rbg_done(status_rbg_done[5:4]),
    .status_rbg_cycles({status_rbg_cycles[5], status_rbg_cycles[4]}),
    .bist_done(bist_done[5:4]),
    .bist_fail({bist_fail[5], bist_fail[4]})
  );

  merge_stage #(
    .COLUMN(3)
  ) u_merge_stage_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(chain_valid[3]),
    .in_data(chain_data[3]),
    .in_user(chain_user[3]),
    .in_rbg(chain_rbg[3]),
    .in_row(chain_row[3]),
    .in_phase(chain_phase[3]),
    .in_pivot_clamp(chain_pivot_clamp[3]),
    .in_zero_norm(chain_zero_norm[3]),
    .in_rbg_done(chain_rbg_done[3]),
    .in_rbg_cycles(chain_rbg_cycles[3]),
    .in_bist_done(chain_bist_done[3]),
    .in_bist_fail(chain_bist_fail[3]),
    .out_valid(chain_valid[4]),
    .out_data(chain_data[4]),
    .out_user(chain_user[4]),
    .out_rbg(chain_rbg[4]),
    .out_row(chain_row[4]),
    .out_phase(chain_phase[4]),
    .out_pivot_clamp(chain_pivot_clamp[4]),
    .out_zero_norm(chain_zero_norm[4]),
    .out_rbg_done(chain_rbg_done[4]),
    .out_rbg_cycles(chain_rbg_cycles[4]),
    .out_bist_done(chain_bist_done[4]),
    .out_bist_fail(chain_bist_fail[4]),
    .credit_in(credit[4]),
    .credit_in_partition(credit_partition[4]),
    .credit_out(credit[3]),
    .credit_out_partition(credit_partition[3]),
    .merge_ready(merge_ready[7:6]),
    .merge_valid(merge_valid[7:6]),
    .merge_data({merge_data[7], merge_data[6]}),
    .merge_user({merge_user[7], merge_user[6]}),
    .merge_rbg({merge_rbg[7], merge_rbg[6]}),
    .merge_row({merge_row[7], merge_row[6]}),
    .status_phase({status_phase[7], status_phase[6]}),
    .status_pivot_clamp(status_pivot_clamp[7:6]),
    .status_zero_norm(status_zero_norm[7:6]),
    .status_rbg_done(status_rbg_done[7:6]),
    .status_rbg_cycles({status_rbg_cycles[7], status_rbg_cycles[6]}),
    .bist_done(bist_done[7:6]),
    .bist_fail({bist_fail[7], bist_fail[6]})
  );

  merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .dealt(dealt),
    .dealt_partition(dealt_partition),
    .room(merge_room),
    .empty(merge_empty),
    .credit(credit[4]),
    .credit_partition(credit_partition[4]),
    .in_valid(chain_valid[4]),
    .in_data(chain_data[4]),
    .in_user(chain_user[4]),
    .in_rbg(chain_rbg[4]),
    .in_row(chain_row[4]),
    .weight_valid(weight_valid),
    .weight_ready(weight_ready),
    .weight_data(weight_data),
    .weight_user(weight_user),
    .weight_rbg(weight_rbg),
    .weight_row(weight_row)
  );

  // partitions, column p/2, south for even p
  precoder_partition u_partition_0 (
    .clk(clk),
    .rst_n(stage_reset_n[1]),
    .deal_valid(deal_valid[0]),
    .deal_ready(deal_ready[0]),
    .deal_data(stage_data[1]),
    .deal_user(stage_user[1]),
    .deal_rbg(stage_rbg[1]),
    .deal_row(stage_row[1]),
    .merge_valid(merge_valid[0]),
    .merge_ready(merge_ready[0]),
    .merge_data(merge_data[0]),
    .merge_user(merge_user[0]),
    .merge_rbg(merge_rbg[0]),
    .merge_row(merge_row[0]),
    .cfg_loading(stage_loading[1]),
    .cfg_floor(stage_floor[1]),
    .status_phase(status_phase[0]),
    .status_idle(status_idle[0]),
    .status_pivot_clamp(status_pivot_clamp[0]),
    .status_zero_norm(status_zero_norm[0]),
    .status_rbg_done(status_rbg_done[0]),
    .status_rbg_cycles(status_rbg_cycles[0]),
    .bist_start(stage_bist_start[1]),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out()
  );

  precoder_partition u_partition_1 (
    .clk(clk),
    .rst_n(stage_reset_n[1]),
    .deal_valid(deal_valid[1]),
    .deal_ready(deal_ready[1]),
    .deal_data(stage_data[1]),
    .deal_user(stage_user[1]),
    .deal_rbg(stage_rbg[1]),
    .deal_row(stage_row[1]),
    .merge_valid(merge_valid[1]),
    .merge_ready(merge_ready[1]),
    .merge_data(merge_data[1]),
    .merge_user(merge_user[1]),
    .merge_rbg(merge_rbg[1]),
    .merge_row(merge_row[1]),
    .cfg_loading(stage_loading[1]),
    .cfg_floor(stage_floor[1]),
    .status_phase(status_phase[1]),
    .status_idle(status_idle[1]),
    .status_pivot_clamp(status_pivot_clamp[1]),
    .status_zero_norm(status_zero_norm[1]),
    .status_rbg_done(status_rbg_done[1]),
    .status_rbg_cycles(status_rbg_cycles[1]),
    .bist_start(stage_bist_start[1]),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out()
  );

  precoder_partition u_partition_2 (
    .clk(clk),
    .rst_n(stage_reset_n[2]),
    .deal_valid(deal_valid[2]),
    .deal_ready(deal_ready[2]),
    .deal_data(stage_data[2]),
    .deal_user(stage_user[2]),
    .deal_rbg(stage_rbg[2]),
    .deal_row(stage_row[2]),
    .merge_valid(merge_valid[2]),
    .merge_ready(merge_ready[2]),
    .merge_data(merge_data[2]),
    .merge_user(merge_user[2]),
    .merge_rbg(merge_rbg[2]),
    .merge_row(merge_row[2]),
    .cfg_loading(stage_loading[2]),
    .cfg_floor(stage_floor[2]),
    .status_phase(status_phase[2]),
    .status_idle(status_idle[2]),
    .status_pivot_clamp(status_pivot_clamp[2]),
    .status_zero_norm(status_zero_norm[2]),
    .status_rbg_done(status_rbg_done[2]),
    .status_rbg_cycles(status_rbg_cycles[2]),
    .bist_start(stage_bist_start[2]),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out()
  );

  precoder_partition u_partition_3 (
    .clk(clk),
    .rst_n(stage_reset_n[2]),
    .deal_valid(deal_valid[3]),
    .deal_ready(deal_ready[3]),
    .deal_data(stage_data[2]),
    .deal_user(stage_user[2]),
    .deal_rbg(stage_rbg[2]),
    .deal_row(stage_row[2]),
    .merge_valid(merge_valid[3]),
    .merge_ready(merge_ready[3]),
    .merge_data(merge_data[3]),
    .merge_user(merge_user[3]),
    .merge_rbg(merge_rbg[3]),
    .merge_row(merge_row[3]),
    .cfg_loading(stage_loading[2]),
    .cfg_floor(stage_floor[2]),
    .status_phase(status_phase[3]),
    .status_idle(status_idle[3]),
    .status_pivot_clamp(status_pivot_clamp[3]),
    .status_zero_norm(status_zero_norm[3]),
    .status_rbg_done(status_rbg_done[3]),
    .status_rbg_cycles(status_rbg_cycles[3]),
    .bist_start(stage_bist_start[2]),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out()
  );

  precoder_partition u_partition_4 (
    .clk(clk),
    .rst_n(stage_reset_n[3]),
    .deal_valid(deal_valid[4]),
    .deal_ready(deal_ready[4]),
    .deal_data(stage_data[3]),
    .deal_user(stage_user[3]),
    .deal_rbg(stage_rbg[3]),
    .deal_row(stage_row[3]),
    .merge_valid(merge_valid[4]),
    .merge_ready(merge_ready[4]),
    .merge_data(merge_data[4]),
    .merge_user(merge_user[4]),
    .merge_rbg(merge_rbg[4]),
    .merge_row(merge_row[4]),
    .cfg_loading(stage_loading[3]),
    .cfg_floor(stage_floor[3]),
    .status_phase(status_phase[4]),
    .status_idle(status_idle[4]),
    .status_pivot_clamp(status_pivot_clamp[4]),
    .status_zero_norm(status_zero_norm[4]),
    .status_rbg_done(status_rbg_done[4]),
    .status_rbg_cycles(status_rbg_cycles[4]),
    .bist_start(stage_bist_start[3]),
    .bist_done(bist_done[4]),
    .bist_fail(bist_fail[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out()
  );

  precoder_partition u_partition_5 (
    .clk(clk),
    .rst_n(stage_reset_n[3]),
    .deal_valid(deal_valid[5]),
    .deal_ready(deal_ready[5]),
    .deal_data(stage_data[3]),
    .deal_user(stage_user[3]),
    .deal_rbg(stage_rbg[3]),
    .deal_row(stage_row[3]),
    .merge_valid(merge_valid[5]),
    .merge_ready(merge_ready[5]),
    .merge_data(merge_data[5]),
    .merge_user(merge_user[5]),
    .merge_rbg(merge_rbg[5]),
    .merge_row(merge_row[5]),
    .cfg_loading(stage_loading[3]),
    .cfg_floor(stage_floor[3]),
    .status_phase(status_phase[5]),
    .status_idle(status_idle[5]),
    .status_pivot_clamp(status_pivot_clamp[5]),
    .status_zero_norm(status_zero_norm[5]),
    .status_rbg_done(status_rbg_done[5]),
    .status_rbg_cycles(status_rbg_cycles[5]),
    .bist_start(stage_bist_start[3]),
    .bist_done(bist_done[5]),
    .bist_fail(bist_fail[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out()
  );

  precoder_partition u_partition_6 (
    .clk(clk),
    .rst_n(stage_reset_n[4]),
    .deal_valid(deal_valid[6]),
    .deal_ready(deal_ready[6]),
    .deal_data(stage_data[4]),
    .deal_user(stage_user[4]),
    .deal_rbg(stage_rbg[4]),
    .deal_row(stage_row[4]),
    .merge_valid(merge_valid[6]),
    .merge_ready(merge_ready[6]),
    .merge_data(merge_data[6]),
    .merge_user(merge_user[6]),
    .merge_rbg(merge_rbg[6]),
    .merge_row(merge_row[6]),
    .cfg_loading(stage_loading[4]),
    .cfg_floor(stage_floor[4]),
    .status_phase(status_phase[6]),
    .status_idle(status_idle[6]),
    .status_pivot_clamp(status_pivot_clamp[6]),
    .status_zero_norm(status_zero_norm[6]),
    .status_rbg_done(status_rbg_done[6]),
    .status_rbg_cycles(status_rbg_cycles[6]),
    .bist_start(stage_bist_start[4]),
    .bist_done(bist_done[6]),
    .bist_fail(bist_fail[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out()
  );

  precoder_partition u_partition_7 (
    .clk(clk),
    .rst_n(stage_reset_n[4]),
    .deal_valid(deal_valid[7]),
    .deal_ready(deal_ready[7]),
    .deal_data(stage_data[4]),
    .deal_user(stage_user[4]),
    .deal_rbg(stage_rbg[4]),
    .deal_row(stage_row[4]),
    .merge_valid(merge_valid[7]),
    .merge_ready(merge_ready[7]),
    .merge_data(merge_data[7]),
    .merge_user(merge_user[7]),
    .merge_rbg(merge_rbg[7]),
    .merge_row(merge_row[7]),
    .cfg_loading(stage_loading[4]),
    .cfg_floor(stage_floor[4]),
    .status_phase(status_phase[7]),
    .status_idle(status_idle[7]),
    .status_pivot_clamp(status_pivot_clamp[7]),
    .status_zero_norm(status_zero_norm[7]),
    .status_rbg_done(status_rbg_done[7]),
    .status_rbg_cycles(status_rbg_cycles[7]),
    .bist_start(stage_bist_start[4]),
    .bist_done(bist_done[7]),
    .bist_fail(bist_fail[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out()
  );

endmodule
