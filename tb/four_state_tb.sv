`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real APB_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real RESET_TIME = 400.0;
  localparam int  SETTLE_CYCLES = 10;
  localparam int  SAMPLES = 1600;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // design with its inputs held, each clock running
`ifdef PRECODER
  localparam real SLOWEST = TCK_PERIOD;

  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic tap_tck = 1'b0;
  logic tap_trst_n = 1'b1;

  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  always #(TCK_PERIOD / 2) tap_tck = ~tap_tck;

  logic         srs_ready;
  logic         weight_valid;
  logic [255:0] weight_data;
  logic [2:0]   weight_user;
  logic [7:0]   weight_rbg;
  logic [2:0]   weight_row;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tdo;
  logic [16:0]  scan_out;

  precoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .srs_valid(1'b0),
    .srs_ready(srs_ready),
    .srs_data('0),
    .srs_user('0),
    .srs_rbg('0),
    .srs_row('0),
    .weight_valid(weight_valid),
    .weight_ready(1'b1),
    .weight_data(weight_data),
    .weight_user(weight_user),
    .weight_rbg(weight_rbg),
    .weight_row(weight_row),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(1'b0),
    .tap_tdi(1'b0),
    .tap_tdo(tap_tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic sample_outputs();
    sample("srs_ready", srs_ready, 1'b1);
    sample("weight_valid", weight_valid, 1'b1);
    sample("apb_pready", apb_pready, 1'b1);
    sample("apb_pslverr", apb_pslverr, 1'b1);
    sample("tap_tdo", tap_tdo, 1'b1);
    sample("weight_data", weight_data, 1'b0);
    sample("weight_user", weight_user, 1'b0);
    sample("weight_rbg", weight_rbg, 1'b0);
    sample("weight_row", weight_row, 1'b0);
    sample("apb_prdata", apb_prdata, 1'b0);
    sample("scan_out", scan_out, 1'b0);
  endtask

  task automatic set_resets(logic level);
    rst_n = level;
    apb_presetn = level;
    tap_trst_n = level;
  endtask

  // reset tree: every partition is in reset at each clk edge at which rst_n is low
  task automatic check_in_reset();
    logic [7:0] partition_rst_n;
    partition_rst_n = {dut.u_partition_7.rst_n, dut.u_partition_6.rst_n, dut.u_partition_5.rst_n, dut.u_partition_4.rst_n,
                       dut.u_partition_3.rst_n, dut.u_partition_2.rst_n, dut.u_partition_1.rst_n, dut.u_partition_0.rst_n};
    in_reset("partition rst_n", partition_rst_n, 1);
    in_reset("srs_ready", srs_ready, 2);
    in_reset("weight_valid", weight_valid, 2);
  endtask
`else
  localparam real SLOWEST = CLK_PERIOD;

  logic         deal_ready;
  logic         merge_valid;
  logic [255:0] merge_data;
  logic [2:0]   merge_user;
  logic [7:0]   merge_rbg;
  logic [2:0]   merge_row;
  logic [2:0]   status_phase;
  logic         status_idle;
  logic         status_pivot_clamp;
  logic         status_zero_norm;
  logic         status_rbg_done;
  logic [15:0]  status_rbg_cycles;
  logic         bist_done;
  logic [3:0]   bist_fail;
  logic [1:0]   scan_out;

  precoder_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .deal_valid(1'b0),
    .deal_ready(deal_ready),
    .deal_data('0),
    .deal_user('0),
    .deal_rbg('0),
    .deal_row('0),
    .merge_valid(merge_valid),
    .merge_ready(1'b1),
    .merge_data(merge_data),
    .merge_user(merge_user),
    .merge_rbg(merge_rbg),
    .merge_row(merge_row),
    .cfg_loading('0),
    .cfg_floor('0),
    .status_phase(status_phase),
    .status_idle(status_idle),
    .status_pivot_clamp(status_pivot_clamp),
    .status_zero_norm(status_zero_norm),
    .status_rbg_done(status_rbg_done),
    .status_rbg_cycles(status_rbg_cycles),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic sample_outputs();
    sample("deal_ready", deal_ready, 1'b1);
    sample("merge_valid", merge_valid, 1'b1);
    sample("bist_done", bist_done, 1'b1);
    sample("bist_fail", bist_fail, 1'b1);
    sample("status_phase", status_phase, 1'b1);
    sample("status_idle", status_idle, 1'b1);
    sample("status_pivot_clamp", status_pivot_clamp, 1'b1);
    sample("status_zero_norm", status_zero_norm, 1'b1);
    sample("status_rbg_done", status_rbg_done, 1'b1);
    sample("status_rbg_cycles", status_rbg_cycles, 1'b1);
    sample("merge_data", merge_data, 1'b0);
    sample("merge_user", merge_user, 1'b0);
    sample("merge_rbg", merge_rbg, 1'b0);
    sample("merge_row", merge_row, 1'b0);
    sample("scan_out", scan_out, 1'b0);
  endtask

  task automatic set_resets(logic level);
    rst_n = level;
  endtask

  // the partition takes rst_n as a synchronous reset, so its outputs are idle from the second edge
  task automatic check_in_reset();
    in_reset("deal_ready", deal_ready, 2);
    in_reset("merge_valid", merge_valid, 2);
    in_reset("bist_done", bist_done, 2);
  endtask
`endif

  // signals that must be low at every clk edge at which rst_n is low, from the given edge on
  int reset_edges = 0;
  int reset_misses = 0;

  task automatic in_reset(string name, logic [7:0] value, int from_edge);
    if (reset_edges >= from_edge && value !== 8'd0) begin
      reset_misses++;
      if (reset_misses <= 10) begin
        $error("four_state: %s is %b at clk edge %0d of the reset, %0.3f ns", name, value, reset_edges, $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edges++;
      check_in_reset();
    end
  end

  // unknown samples by output, in order of first call
  string    names [$];
  bit       is_control [string];
  int       unknown_samples [string];
  realtime  first_unknown [string];
  int       last_unknown_bits [string];

  task automatic sample(string name, logic [255:0] value, bit control);
    if (!is_control.exists(name)) begin
      names.push_back(name);
      is_control[name] = control;
      unknown_samples[name] = 0;
    end
    last_unknown_bits[name] = $countbits(value, 1'bx, 1'bz);
    if (last_unknown_bits[name] > 0) begin
      if (unknown_samples[name] == 0) begin
        first_unknown[name] = $realtime;
        if (control) begin
          $error("four_state: control output %s has %0d unknown bits at %0.3f ns", name, last_unknown_bits[name], $realtime);
        end
      end
      unknown_samples[name]++;
    end
  endtask

  // reset, settle and sample
  // the resets are released 0.3 ns after a falling edge, and samples fall 0.4 ns after one, clear of
  // every clock edge and of the falling-edge TDO flop
  initial begin
    int failed;
    realtime start;

    // the resets fall just after time 0, so that every asynchronous clear sees an edge
    #0.1;
    set_resets(1'b0);
    #(RESET_TIME + 0.2);
    set_resets(1'b1);
    #(SETTLE_CYCLES * SLOWEST + 0.1);
    start = $realtime;
    for (int k = 0; k < SAMPLES; k++) begin
      sample_outputs();
      #(CLK_PERIOD);
    end

    failed = 0;
    if (reset_edges == 0) begin
      $error("four_state: no clk edge fell in the reset");
      failed++;
    end else if (reset_misses > 0) begin
      $display("four_state: reset: %0d misses in %0d clk edges with rst_n low", reset_misses, reset_edges);
      failed++;
    end else begin
      $display("four_state: reset: held at every one of %0d clk edges with rst_n low", reset_edges);
    end
    $display("four_state: %0d samples from %0.1f ns, every %0.2f ns", SAMPLES, start, CLK_PERIOD);
    foreach (names[k]) begin
      string name;
      name = names[k];
      if (unknown_samples[name] > 0) begin
        $display("four_state: %s output %s: %0d of %0d samples unknown from %0.1f ns, %0d unknown bits at the last",
                 is_control[name] ? "control" : "data", name, unknown_samples[name], SAMPLES, first_unknown[name],
                 last_unknown_bits[name]);
      end else begin
        $display("four_state: %s output %s: known in every sample", is_control[name] ? "control" : "data", name);
      end
      if (is_control[name] && unknown_samples[name] > 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("four_state: %0d control outputs or reset checks failed", failed);
      $display("four_state: FAIL, %0d control outputs or reset checks", failed);
    end else begin
      $display("four_state: PASS, no control output unknown after reset");
    end
    $finish;
  end

endmodule
