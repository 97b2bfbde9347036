module precoder_partition #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         deal_valid,
  output logic         deal_ready,
  input  logic [191:0] deal_data,
  input  logic [2:0]   deal_user,
  input  logic [7:0]   deal_rbg,
  input  logic [2:0]   deal_row,
  output logic         merge_valid,
  input  logic         merge_ready,
  output logic [255:0] merge_data,
  output logic [2:0]   merge_user,
  output logic [7:0]   merge_rbg,
  output logic [2:0]   merge_row,
  input  logic [23:0]  cfg_loading,
  input  logic [15:0]  cfg_floor,
  output logic [2:0]   status_phase,
  output logic         status_idle,
  output logic         status_pivot_clamp,
  output logic         status_zero_norm,
  output logic         status_rbg_done,
  output logic [15:0]  status_rbg_cycles,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // pin registers
  // test_mode is static and drives the clock gates directly, so it has no pin register.
  logic         core_rst_n;
  logic         deal_valid_q;
  logic [191:0] deal_data_q;
  logic [2:0]   deal_user_q;
  logic [7:0]   deal_rbg_q;
  logic [2:0]   deal_row_q;
  logic         merge_ready_q;
  logic [23:0]  cfg_loading_q;
  logic [15:0]  cfg_floor_q;
  logic         bist_start_q;

  // the top releases rst_n from a register of its own, so the reset needs no pin register here,
  // and it holds every register from the first edge whatever state they start in
  assign core_rst_n = rst_n;

  always_ff @(posedge clk) begin
    deal_valid_q <= deal_valid;
    deal_data_q <= deal_data;
    deal_user_q <= deal_user;
    deal_rbg_q <= deal_rbg;
    deal_row_q <= deal_row;
    merge_ready_q <= merge_ready;
    cfg_loading_q <= cfg_loading;
    cfg_floor_q <= cfg_floor;
    bist_start_q <= bist_start;
  end

  assign scan_out = '0;

  // ingress and union
  logic         loading;
  logic         ingress_ce;
  logic [7:0]   ingress_addr;
  logic [63:0]  ingress_wdata;
  logic         ingress_buffer;
  logic         load_start;
  logic         load_end;
  logic         load_buffer;
  logic [15:0]  buffer_rbg;
  logic [47:0]  buffer_cfg_loading;
  logic [31:0]  buffer_cfg_floor;
  logic         union_done;
  logic [1:0]   buffer_free;
  logic         bist_active;

  deal_ingress u_deal_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_active(bist_active),
    .buffer_free(buffer_free),
    .union_done(union_done),
    .deal_valid(deal_valid_q),
    .deal_data(deal_data_q),
    .deal_user(deal_user_q),
    .deal_rbg(deal_rbg_q),
    .deal_row(deal_row_q),
    .cfg_loading(cfg_loading_q),
    .cfg_floor(cfg_floor_q),
    .deal_ready(deal_ready),
    .loading(loading),
    .ram_ce(ingress_ce),
    .ram_addr(ingress_addr),
    .ram_wdata(ingress_wdata),
    .ram_buffer(ingress_buffer),
    .load_start(load_start),
    .load_end(load_end),
    .load_buffer(load_buffer),
    .buffer_rbg(buffer_rbg),
    .buffer_cfg_loading(buffer_cfg_loading),
    .buffer_cfg_floor(buffer_cfg_floor)
  );

  logic         copy_start;
  logic         copy_buffer;
  logic [95:0]  copy_sel;
  logic [4:0]   copy_beam_count;
  logic         copy_ce;
  logic [7:0]   copy_addr;
  logic [63:0]  copy_rdata;
  logic         copy_done;
  logic [3:0]   shift_h;
  logic         scan_ce;
  logic         scan_we;
  logic [7:0]   scan_addr;
  logic [26:0]  scan_wdata;
  logic [63:0]  scan_rdata;
  logic [5:0]   unit_ce;
  logic [5:0]   unit_we;
  logic [47:0]  unit_addr;
  logic [383:0] unit_wdata;

  beam_union u_beam_union (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .union_start(load_end),
    .union_buffer(load_buffer),
    .scan_ce(scan_ce),
    .scan_we(scan_we),
    .scan_addr(scan_addr),
    .scan_wdata(scan_wdata),
    .scan_rdata(scan_rdata),
    .union_done(union_done),
    .copy_start(copy_start),
    .copy_buffer(copy_buffer),
    .copy_sel(copy_sel),
    .copy_beam_count(copy_beam_count),
    .ch_ce(copy_ce),
    .ch_addr(copy_addr),
    .ch_rdata(copy_rdata),
    .ram_ce(unit_ce[0]),
    .ram_we(unit_we[0]),
    .ram_addr(unit_addr[7:0]),
    .ram_wdata(unit_wdata[63:0]),
    .copy_done(copy_done),
    .shift_h(shift_h)
  );

  // solver
  logic [95:0]  sel;
  logic [4:0]   beam_count;
  logic [23:0]  proc_cfg_loading;
  logic [15:0]  proc_cfg_floor;
  logic         gram_start;
  logic         gram_done;
  logic         ldl_start;
  logic         ldl_done;
  logic         substitution_start;
  logic         substitution_done;
  logic         normalize_start;
  logic         normalize_done;
  logic         mapping_start;
  logic         mapping_done;
  logic signed [6:0] gram_shift;
  logic         pivot_clamp;
  logic [31:0]  y_max;
  logic         zero_norm;
  logic [4:0]   norm_shift;
  logic [135:0] norm_gain;
  logic [39:0]  norm_exp;
  logic [7:0]   norm_zero;
  logic [63:0]  scratch_rdata;

  gram u_gram (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .start(gram_start),
    .beam_count(beam_count),
    .cfg_loading(proc_cfg_loading),
    .ram_ce(unit_ce[1]),
    .ram_we(unit_we[1]),
    .ram_addr(unit_addr[15:8]),
    .ram_wdata(unit_wdata[127:64]),
    .ram_rdata(scratch_rdata),
    .done(gram_done),
    .gram_shift(gram_shift)
  );

  solver u_solver (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_active(bist_active),
    .ram_rdata(scratch_rdata),
    .ldl_start(ldl_start),
    .gram_shift(gram_shift),
    .cfg_floor(proc_cfg_floor),
    .ldl_ram_ce(unit_ce[2]),
    .ldl_ram_we(unit_we[2]),
    .ldl_ram_addr(unit_addr[23:16]),
    .ldl_ram_wdata(unit_wdata[191:128]),
    .ldl_done(ldl_done),
    .pivot_clamp(pivot_clamp),
    .substitution_start(substitution_start),
    .beam_count(beam_count),
    .shift_h(shift_h),
    .substitution_ram_ce(unit_ce[3]),
    .substitution_ram_we(unit_we[3]),
    .substitution_ram_addr(unit_addr[31:24]),
    .substitution_ram_wdata(unit_wdata[255:192]),
    .substitution_done(substitution_done),
    .y_max(y_max)
  );

  normalize u_normalize (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .start(normalize_start),
    .beam_count(beam_count),
    .y_max(y_max),
    .ram_ce(unit_ce[4]),
    .ram_we(unit_we[4]),
    .ram_addr(unit_addr[39:32]),
    .ram_wdata(unit_wdata[319:256]),
    .ram_rdata(scratch_rdata),
    .done(normalize_done),
    .zero_norm(zero_norm),
    .norm_shift(norm_shift),
    .norm_gain(norm_gain),
    .norm_exp(norm_exp),
    .norm_zero(norm_zero)
  );

  logic         mapping_weight_ce;
  logic         mapping_weight_we;
  logic [7:0]   mapping_weight_addr;
  logic [63:0]  mapping_weight_wdata;
  logic [63:0]  weight_rdata;

  mapping #(
    .LANES(LANES)
  ) u_mapping (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_active(bist_active),
    .start(mapping_start),
    .beam_count(beam_count),
    .sel(sel),
    .norm_shift(norm_shift),
    .norm_gain(norm_gain),
    .norm_exp(norm_exp),
    .norm_zero(norm_zero),
    .ram_ce(unit_ce[5]),
    .ram_we(unit_we[5]),
    .ram_addr(unit_addr[47:40]),
    .ram_wdata(unit_wdata[383:320]),
    .ram_rdata(scratch_rdata),
    .weight_ce(mapping_weight_ce),
    .weight_we(mapping_weight_we),
    .weight_addr(mapping_weight_addr),
    .weight_wdata(mapping_weight_wdata),
    .done(mapping_done)
  );

  // egress
  logic         egress_start;
  logic [7:0]   egress_rbg;
  logic [15:0]  egress_cycles;
  logic         egress_busy;
  logic         egress_ce;
  logic         egress_we;
  logic [7:0]   egress_addr;
  logic [63:0]  egress_wdata;

  merge_egress u_merge_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(egress_start),
    .start_rbg(egress_rbg),
    .start_cycles(egress_cycles),
    .merge_ready(merge_ready_q),
    .busy(egress_busy),
    .ram_ce(egress_ce),
    .ram_we(egress_we),
    .ram_addr(egress_addr),
    .ram_wdata(egress_wdata),
    .ram_rdata(weight_rdata),
    .merge_valid(merge_valid),
    .merge_data(merge_data),
    .merge_user(merge_user),
    .merge_rbg(merge_rbg),
    .merge_row(merge_row),
    .status_rbg_done(status_rbg_done),
    .status_rbg_cycles(status_rbg_cycles)
  );

  // phases and the scratch RAM
  logic         weight_mapping;
  logic         scratch_ce;
  logic         scratch_we;
  logic [7:0]   scratch_addr;
  logic [63:0]  scratch_wdata;

  partition_control u_partition_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .load_start(load_start),
    .load_buffer(load_buffer),
    .union_done(union_done),
    .buffer_free(buffer_free),
    .buffer_rbg(buffer_rbg),
    .buffer_cfg_loading(buffer_cfg_loading),
    .buffer_cfg_floor(buffer_cfg_floor),
    .copy_start(copy_start),
    .copy_buffer(copy_buffer),
    .copy_sel(copy_sel),
    .copy_beam_count(copy_beam_count),
    .copy_done(copy_done),
    .sel(sel),
    .beam_count(beam_count),
    .cfg_loading(proc_cfg_loading),
    .cfg_floor(proc_cfg_floor),
    .gram_start(gram_start),
    .gram_done(gram_done),
    .ldl_start(ldl_start),
    .ldl_done(ldl_done),
    .substitution_start(substitution_start),
    .substitution_done(substitution_done),
    .normalize_start(normalize_start),
    .normalize_done(normalize_done),
    .mapping_start(mapping_start),
    .mapping_done(mapping_done),
    .pivot_clamp(pivot_clamp),
    .zero_norm(zero_norm),
    .egress_start(egress_start),
    .egress_rbg(egress_rbg),
    .egress_cycles(egress_cycles),
    .egress_busy(egress_busy),
    .weight_mapping(weight_mapping),
    .unit_ce(unit_ce),
    .unit_we(unit_we),
    .unit_addr(unit_addr),
    .unit_wdata(unit_wdata),
    .scratch_ce(scratch_ce),
    .scratch_we(scratch_we),
    .scratch_addr(scratch_addr),
    .scratch_wdata(scratch_wdata),
    .status_phase(status_phase),
    .status_idle(status_idle),
    .status_pivot_clamp(status_pivot_clamp),
    .status_zero_norm(status_zero_norm)
  );

  // memory BIST
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [63:0]  bist_wdata;
  logic [63:0]  channel_rdata [2];

  memory_bist u_memory_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_start(bist_start_q),
    .active(bist_active),
    .ram_ce(bist_ce),
    .ram_we(bist_we),
    .ram_addr(bist_addr),
    .ram_wdata(bist_wdata),
    .rdata_channel_0(channel_rdata[0]),
    .rdata_channel_1(channel_rdata[1]),
    .rdata_scratch(scratch_rdata),
    .rdata_weight(weight_rdata),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // RAM ports: BIST, else the functional owner
  logic         channel_ce [2];
  logic         channel_we [2];
  logic [7:0]   channel_addr [2];
  logic [63:0]  channel_wdata [2];
  logic         weight_ce;
  logic         weight_we;
  logic [7:0]   weight_addr;
  logic [63:0]  weight_wdata;
  logic         scratch_port_ce;
  logic         scratch_port_we;
  logic [7:0]   scratch_port_addr;
  logic [63:0]  scratch_port_wdata;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (bist_active) begin
        channel_ce[k] = bist_ce;
        channel_we[k] = bist_we;
        channel_addr[k] = bist_addr;
        channel_wdata[k] = bist_wdata;
      end else if (ingress_buffer == 1'(k) && loading) begin
        channel_ce[k] = ingress_ce;
        channel_we[k] = 1'b1;
        channel_addr[k] = ingress_addr;
        channel_wdata[k] = ingress_wdata;
      end else if (load_buffer == 1'(k) && scan_ce) begin
        channel_ce[k] = 1'b1;
        channel_we[k] = scan_we;
        channel_addr[k] = scan_addr;
        channel_wdata[k] = 64'(scan_wdata);
      end else begin
        channel_ce[k] = copy_ce && copy_buffer == 1'(k);
        channel_we[k] = 1'b0;
        channel_addr[k] = copy_addr;
        channel_wdata[k] = '0;
      end
    end

    if (bist_active) begin
      weight_ce = bist_ce;
      weight_we = bist_we;
      weight_addr = bist_addr;
      weight_wdata = bist_wdata;
      scratch_port_ce = bist_ce;
      scratch_port_we = bist_we;
      scratch_port_addr = bist_addr;
      scratch_port_wdata = bist_wdata;
    end else begin
      weight_ce = weight_mapping ? mapping_weight_ce : egress_ce;
      weight_we = weight_mapping ? mapping_weight_we : egress_we;
      weight_addr = weight_mapping ? mapping_weight_addr : egress_addr;
      weight_wdata = weight_mapping ? mapping_weight_wdata : egress_wdata;
      scratch_port_ce = scratch_ce;
      scratch_port_we = scratch_we;
      scratch_port_addr = scratch_addr;
      scratch_port_wdata = scratch_wdata;
    end
  end

  assign copy_rdata = copy_buffer ? channel_rdata[1] : channel_rdata[0];
  assign scan_rdata = load_buffer ? channel_rdata[1] : channel_rdata[0];

  ram_256x64 u_ram_channel_0 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(channel_ce[0]),
    .we(channel_we[0]),
    .addr(channel_addr[0]),
    .wdata(channel_wdata[0]),
    .rdata(channel_rdata[0])
  );

  ram_256x64 u_ram_channel_1 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(channel_ce[1]),
    .we(channel_we[1]),
    .addr(channel_addr[1]),
    .wdata(channel_wdata[1]),
    .rdata(channel_rdata[1])
  );

  ram_256x64 u_ram_scratch (
    .clk(clk),
    .test_mode(test_mode),
    .ce(scratch_port_ce),
    .we(scratch_port_we),
    .addr(scratch_port_addr),
    .wdata(scratch_port_wdata),
    .rdata(scratch_rdata)
  );

  ram_256x64 u_ram_weight (
    .clk(clk),
    .test_mode(test_mode),
    .ce(weight_ce),
    .we(weight_we),
    .addr(weight_addr),
    .wdata(weight_wdata),
    .rdata(weight_rdata)
  );

endmodule
