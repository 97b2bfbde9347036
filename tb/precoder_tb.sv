`timescale 1ns/1ps

module precoder_tb;

  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_UNION    = 1;
  localparam int CASE_REVIEW   = 2;
  localparam int CASE_CONFIG   = 3;
  localparam int CASE_PADDED   = 4;
  localparam int CASE_AMPLITUDE = 5;
  localparam int CASE_BEAMS    = 6;
  localparam int CASE_LIMITS   = 7;
  localparam int CASES         = 8;
  localparam int MAX_RBGS      = 32;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_LOADING      = 12'h008;
  localparam logic [11:0] ADDR_FLOOR        = 12'h00C;
  localparam logic [11:0] ADDR_STATUS       = 12'h010;
  localparam logic [11:0] ADDR_ORDER_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_PADDED_RBGS  = 12'h018;
  localparam logic [11:0] ADDR_PIVOT_CLAMPS = 12'h01C;
  localparam logic [11:0] ADDR_ZERO_NORMS   = 12'h020;
  localparam logic [11:0] ADDR_RBGS_DONE    = 12'h024;
  localparam logic [11:0] ADDR_RBG_CYCLES   = 12'h028;
  localparam logic [11:0] ADDR_PHASE        = 12'h02C;

  localparam logic [31:0] ID_VALUE      = 32'h5052_4301;
  localparam logic [31:0] IDCODE_VALUE  = 32'h0000_1001;
  localparam logic [23:0] LOADING_RESET = 24'h000100;
  localparam logic [15:0] FLOOR_RESET   = 16'h0010;
  localparam logic [23:0] ALL_MAPPING   = 24'o66666666;

  localparam logic [3:0] IR_EXTEST  = 4'b0000;
  localparam logic [3:0] IR_IDCODE  = 4'b0001;
  localparam logic [3:0] IR_SAMPLE  = 4'b0010;
  localparam logic [3:0] IR_MBIST   = 4'b1000;
  localparam logic [3:0] IR_BYPASS  = 4'b1111;

  localparam logic [1:0] BIST_IDLE    = 2'b00;
  localparam logic [1:0] BIST_WAITING = 2'b01;
  localparam logic [1:0] BIST_RUNNING = 2'b11;
  localparam logic [1:0] BIST_DONE    = 2'b10;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  // tap controller states
  localparam logic [3:0] TAP_RESET     = 4'd0;
  localparam logic [3:0] TAP_IDLE      = 4'd1;
  localparam logic [3:0] TAP_SELECT_DR = 4'd2;
  localparam logic [3:0] TAP_CAPTURE_DR = 4'd3;
  localparam logic [3:0] TAP_SHIFT_DR  = 4'd4;
  localparam logic [3:0] TAP_EXIT1_DR  = 4'd5;
  localparam logic [3:0] TAP_PAUSE_DR  = 4'd6;
  localparam logic [3:0] TAP_EXIT2_DR  = 4'd7;
  localparam logic [3:0] TAP_UPDATE_DR = 4'd8;
  localparam logic [3:0] TAP_SELECT_IR = 4'd9;
  localparam logic [3:0] TAP_CAPTURE_IR = 4'd10;
  localparam logic [3:0] TAP_SHIFT_IR  = 4'd11;
  localparam logic [3:0] TAP_EXIT1_IR  = 4'd12;
  localparam logic [3:0] TAP_PAUSE_IR  = 4'd13;
  localparam logic [3:0] TAP_EXIT2_IR  = 4'd14;
  localparam logic [3:0] TAP_UPDATE_IR = 4'd15;

  typedef struct {
    int case_id;
    int index;
    int tag;
  } rbg_ref_t;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         srs_valid = 1'b0;
  logic         srs_ready;
  logic [191:0] srs_data = '0;
  logic [2:0]   srs_user = '0;
  logic [7:0]   srs_rbg = '0;
  logic [2:0]   srs_row = '0;
  logic         weight_valid;
  logic         weight_ready = 1'b0;
  logic [255:0] weight_data;
  logic [2:0]   weight_user;
  logic [7:0]   weight_rbg;
  logic [2:0]   weight_row;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tck = 1'b0;
  logic         tap_trst_n = 1'b1;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  precoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .srs_valid(srs_valid),
    .srs_ready(srs_ready),
    .srs_data(srs_data),
    .srs_user(srs_user),
    .srs_rbg(srs_rbg),
    .srs_row(srs_row),
    .weight_valid(weight_valid),
    .weight_ready(weight_ready),
    .weight_data(weight_data),
    .weight_user(weight_user),
    .weight_rbg(weight_rbg),
    .weight_row(weight_row),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    #0.3;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #2.1;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // tck stops low while tck_stopped is set
  bit tck_stopped = 1'b0;

  initial begin
    #7.7;
    forever begin
      #20.0;
      if (!tck_stopped || tap_tck) tap_tck = ~tap_tck;
    end
  end

  // bookkeeping
  int errors = 0;
  bit checks_on = 1'b0;
  longint unsigned cycle = 0;
  string test_name = "workload";
  real watchdog_ns = 300000.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // vectors, case c RBG i beat b at line (c * MAX_RBGS + i) * 64 + b
  logic [191:0] case_inputs  [0:CASES*MAX_RBGS*64-1];
  logic [255:0] case_outputs [0:CASES*MAX_RBGS*64-1];
  logic [87:0]  case_metas   [0:CASES*MAX_RBGS-1];
  int case_rbgs [0:CASES-1];

  function automatic logic [191:0] case_in(int case_id, int index, int beat);
    return case_inputs[(case_id * MAX_RBGS + index) * 64 + beat];
  endfunction

  function automatic logic [255:0] case_out(int case_id, int index, int beat);
    return case_outputs[(case_id * MAX_RBGS + index) * 64 + beat];
  endfunction

  function automatic logic [87:0] case_meta(int case_id, int index);
    return case_metas[case_id * MAX_RBGS + index];
  endfunction

  function automatic string case_name(int case_id);
    case (case_id)
      CASE_WORKLOAD: return "workload";
      CASE_UNION:    return "union";
      CASE_REVIEW:   return "review";
      CASE_CONFIG:   return "config";
      CASE_PADDED:   return "padded";
      CASE_AMPLITUDE: return "amplitude";
      CASE_BEAMS:    return "beams";
      default:       return "limits";
    endcase
  endfunction

  task automatic load_cases();
    foreach (case_metas[i]) case_metas[i] = '1;
    for (int c = 0; c < CASES; c++) begin
      string base = {"tests/cases/", case_name(c)};
      $readmemh({base, ".in.hex"}, case_inputs, c * MAX_RBGS * 64);
      $readmemh({base, ".out.hex"}, case_outputs, c * MAX_RBGS * 64);
      $readmemh({base, ".meta.hex"}, case_metas, c * MAX_RBGS);
    end

    // a meta line with B outside 8..16 ends the case
    for (int c = 0; c < CASES; c++) begin
      case_rbgs[c] = 0;
      for (int i = 0; i < MAX_RBGS; i++) begin
        logic [87:0] meta;
        meta = case_meta(c, i);
        if (!$isunknown(meta) && meta[23:16] >= 8 && meta[23:16] <= 16 && case_rbgs[c] == i)
          case_rbgs[c] = i + 1;
      end
    end
    if (case_rbgs[CASE_WORKLOAD] != 16) fail($sformatf("workload case holds %0d RBGs, not 16", case_rbgs[CASE_WORKLOAD]));
    if (case_rbgs[CASE_UNION] != 6) fail($sformatf("union case holds %0d RBGs, not 6", case_rbgs[CASE_UNION]));
    if (case_rbgs[CASE_CONFIG] != 16) fail($sformatf("config case holds %0d RBGs, not 16", case_rbgs[CASE_CONFIG]));
    if (case_rbgs[CASE_PADDED] != 2) fail($sformatf("padded case holds %0d RBGs, not 2", case_rbgs[CASE_PADDED]));
    if (case_rbgs[CASE_AMPLITUDE] != 14)
      fail($sformatf("amplitude case holds %0d RBGs, not 14", case_rbgs[CASE_AMPLITUDE]));
    if (case_rbgs[CASE_REVIEW] < 4) fail($sformatf("review case holds %0d RBGs", case_rbgs[CASE_REVIEW]));
    if (case_rbgs[CASE_BEAMS] != 15) fail($sformatf("beams case holds %0d RBGs, not 15", case_rbgs[CASE_BEAMS]));
    if (case_rbgs[CASE_LIMITS] != 8) fail($sformatf("limits case holds %0d RBGs, not 8", case_rbgs[CASE_LIMITS]));
  endtask

  // expected traffic and counters
  rbg_ref_t expect_q[$];
  int expect_beat = 0;
  int exp_order_errors = 0;
  int exp_padded = 0;
  int exp_clamps = 0;
  int exp_zero_norms = 0;
  int exp_done = 0;
  int beat_errors = 0;
  int rbg_first_errors = 0;

  task automatic clear_expected_counts();
    exp_order_errors = 0;
    exp_padded = 0;
    exp_clamps = 0;
    exp_zero_norms = 0;
    exp_done = 0;
  endtask

  // srs port state, kept by the monitor from what it sees
  longint unsigned last_srs_cycle = 0;
  bit srs_seen = 1'b0;
  int srs_quiet = 0;
  longint unsigned srs_transfers = 0;
  real last_srs_ns = 0.0;
  longint unsigned first_srs_cycle = 0;
  bit first_srs_seen = 1'b0;
  real window_first_ns = -1.0;
  bit window_armed = 1'b0;
  bit ingress_open = 1'b0;
  int ingress_beats = 0;
  logic [7:0] ingress_tag = '0;
  bit bist_hold = 1'b0;

  // weight port state
  longint unsigned last_weight_cycle = 0;
  bit weight_seen = 1'b0;
  bit held_valid = 1'b0;
  logic [269:0] held_beat = '0;
  longint unsigned weight_transfers = 0;

  // core reset state
  int core_reset_edges = 0;

  // bits [68:64] of the meta, the limits that the model reaches in the RBG
  function automatic string limit_name(int bit_index);
    case (bit_index)
      0:       return "dft_saturation";
      1:       return "l_saturation";
      2:       return "substitution_saturation";
      3:       return "weight_saturation";
      default: return "zero_gram";
    endcase
  endfunction

  function automatic void report_limits(rbg_ref_t rbg);
    logic [87:0] meta;
    meta = case_meta(rbg.case_id, rbg.index);
    for (int b = 0; b < 5; b++)
      if (meta[64 + b] === 1'b1)
        $display("BENCH LIMIT %s reached in %s RBG %0d, weights equal to the model",
                 limit_name(b), case_name(rbg.case_id), rbg.index);
  endfunction

  function automatic void check_weight_beat();
    rbg_ref_t ref_rbg;
    logic [255:0] expected;
    int user;
    int row;
    if (expect_q.size() == 0) begin
      fail($sformatf("weight beat (user %0d, row %0d, rbg %0d) with no RBG outstanding",
                     weight_user, weight_row, weight_rbg));
      return;
    end
    ref_rbg = expect_q[0];
    if (expect_beat == 0) rbg_first_errors = beat_errors;
    user = expect_beat / 8;
    row = expect_beat % 8;
    expected = case_out(ref_rbg.case_id, ref_rbg.index, expect_beat);
    if (weight_user !== 3'(user) || weight_row !== 3'(row) || weight_rbg !== 8'(ref_rbg.tag)) begin
      fail($sformatf("weight beat tags (user %0d, row %0d, rbg %0d), expected (%0d, %0d, %0d)",
                     weight_user, weight_row, weight_rbg, user, row, ref_rbg.tag));
      beat_errors++;
    end else if (weight_data !== expected) begin
      beat_errors++;
      if (beat_errors <= 8)
        fail($sformatf("weight data of %s RBG %0d (rbg %0d) user %0d row %0d: got %h expected %h",
                       case_name(ref_rbg.case_id), ref_rbg.index, ref_rbg.tag, user, row,
                       weight_data, expected));
      else
        fail("weight data mismatch");
    end
    if (bist_hold && ingress_open && weight_rbg == ingress_tag) ingress_open = 1'b0;
    expect_beat++;
    if (expect_beat == 64) begin
      if (beat_errors == rbg_first_errors) report_limits(ref_rbg);
      void'(expect_q.pop_front());
      expect_beat = 0;
      exp_done++;
    end
  endfunction

  // clk domain monitor
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_reset_edges++;
      held_valid = 1'b0;
      srs_quiet = 0;
      ingress_open = 1'b0;
      if (checks_on && core_reset_edges >= 3) begin
        if (srs_ready !== 1'b0) fail("srs_ready not low during core reset");
        if (weight_valid !== 1'b0) fail("weight_valid not low during core reset");
      end
    end else if (checks_on) begin
      core_reset_edges = 0;
      if ($isunknown(srs_ready)) fail("srs_ready unknown");
      if ($isunknown(weight_valid)) fail("weight_valid unknown");
      if (weight_valid === 1'b1 && $isunknown({weight_data, weight_user, weight_rbg, weight_row}))
        fail("weight beat unknown while weight_valid");

      // srs port
      if (srs_quiet > 0) begin
        if (srs_ready !== 1'b0) fail("srs_ready high within three cycles of a transferred beat");
        srs_quiet--;
      end
      if (bist_hold && !ingress_open && srs_ready === 1'b1)
        fail("srs_ready high while BIST waits or runs and no RBG is open");
      if (srs_valid === 1'b1 && srs_ready === 1'b1) begin
        if (srs_seen && cycle - last_srs_cycle < 4)
          fail($sformatf("SRS beats %0d cycles apart", cycle - last_srs_cycle));
        srs_seen = 1'b1;
        last_srs_cycle = cycle;
        srs_quiet = 3;
        srs_transfers++;
        last_srs_ns = $realtime;
        if (!first_srs_seen) begin
          first_srs_seen = 1'b1;
          first_srs_cycle = cycle;
        end
        if (window_armed && window_first_ns < 0.0) window_first_ns = $realtime;
        if (srs_user == 3'd0 && srs_row == 3'd0) begin
          ingress_open = 1'b1;
          ingress_beats = 1;
          ingress_tag = srs_rbg;
        end else if (ingress_open) begin
          ingress_beats++;
          if (ingress_beats == 64) ingress_open = 1'b0;
        end
      end

      // weight port
      if (held_valid) begin
        if (weight_valid !== 1'b1)
          fail("weight_valid dropped before the beat was transferred");
        else if ({weight_data, weight_user, weight_rbg, weight_row} !== held_beat)
          fail("weight beat changed before it was transferred");
      end
      if (weight_valid === 1'b1 && weight_ready === 1'b1) begin
        if (weight_seen && cycle - last_weight_cycle < 4)
          fail($sformatf("weight beats %0d cycles apart", cycle - last_weight_cycle));
        weight_seen = 1'b1;
        last_weight_cycle = cycle;
        weight_transfers++;
        check_weight_beat();
      end
      held_valid = (weight_valid === 1'b1 && weight_ready !== 1'b1);
      held_beat = {weight_data, weight_user, weight_rbg, weight_row};
    end
  end

  // weight_ready pattern
  int ready_mode = READY_LOW;

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH:   weight_ready <= 1'b1;
      READY_RANDOM: weight_ready <= ($urandom_range(0, 99) < 45);
      default:      weight_ready <= 1'b0;
    endcase
  end

  // apb domain monitor
  int apb_reset_edges = 0;
  int apb_release_edges = 99;
  bit apb_checks = 1'b0;

  always @(posedge apb_pclk) begin
    if (apb_presetn !== 1'b1) begin
      apb_reset_edges++;
      apb_release_edges = 0;
      if (apb_checks && apb_reset_edges >= 2 && apb_pready !== 1'b0)
        fail("apb_pready not low during APB reset");
    end else if (apb_checks) begin
      apb_reset_edges = 0;
      if (apb_release_edges < 2 && apb_pready !== 1'b0)
        fail($sformatf("apb_pready high %0d cycles after the APB reset", apb_release_edges));
      if (apb_release_edges < 99) apb_release_edges++;
      if ($isunknown(apb_pready)) fail("apb_pready unknown");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown");
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata))
        fail("apb_prdata unknown in a read");
    end
  end

  // tap controller model
  logic [3:0] tap_state = TAP_RESET;
  bit tdo_driven = 1'b0;

  function automatic logic [3:0] tap_next(logic [3:0] state, logic tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) tap_state <= TAP_RESET;
    else tap_state <= tap_next(tap_state, tap_tms);
  end

  always @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) tdo_driven <= 1'b0;
    else tdo_driven <= (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR);
  end

  always @(posedge tap_tck) begin
    if (checks_on && tap_trst_n && tdo_driven && $isunknown(tap_tdo))
      fail("tap_tdo unknown in a shift state");
  end

  // the rising edges that leave Capture-DR and Update-IR
  real tap_capture_ns = 0.0;
  real tap_update_ir_ns = 0.0;

  always @(posedge tap_tck) begin
    if (tap_state == TAP_CAPTURE_DR) tap_capture_ns = $realtime;
    if (tap_state == TAP_UPDATE_IR) tap_update_ir_ns = $realtime;
  end

  // rising edges of a clock after from_ns, up to and including the edge at at_ns
  function automatic int edges_after(real from_ns, real at_ns, real period);
    return int'($ceil((at_ns - from_ns) / period - 0.001));
  endfunction

  // watchdog
  initial begin
    #1.0;
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog: %0d RBGs outstanding, %0d SRS and %0d weight beats transferred",
                   expect_q.size(), srs_transfers, weight_transfers));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // apb master
  bit apb_lock = 1'b0;
  real apb_last_end_ns = 0.0;

  // one process runs every APB transfer: Verilator copies a task into each of its callers,
  // and a single copy of the protocol keeps the build small
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  bit apb_request_at_once = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_wdata = '0;
  logic [31:0] apb_response_data = '0;
  logic apb_response_error = 1'b0;

  initial begin
    forever begin
      int waits;
      wait (apb_request);
      if (!apb_request_at_once) @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_addr;
      apb_pwdata = apb_request_write ? apb_request_wdata : $urandom();
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge apb_pclk);
        if (apb_pready === 1'b1) break;
        waits++;
        if (apb_presetn === 1'b1 && apb_release_edges >= 3)
          fail($sformatf("APB access to %h took a wait state", apb_request_addr));
        if (waits > 100) begin
          fail($sformatf("APB access to %h never completed", apb_request_addr));
          break;
        end
      end
      apb_response_data = apb_prdata;
      apb_response_error = apb_pslverr;
      apb_last_end_ns = $realtime;
      @(negedge apb_pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, input bit at_once = 1'b0);
    while (apb_lock) @(negedge apb_pclk);
    apb_lock = 1'b1;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_at_once = at_once;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_response_data;
    slverr = apb_response_error;
    apb_lock = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    apb_access(1'b0, addr, '0, data, slverr);
    if (slverr !== 1'b0) fail($sformatf("read of %h completed with pslverr", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, addr, data, rdata, slverr);
    if (slverr !== 1'b0) fail($sformatf("write of %h to %h completed with pslverr", data, addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what, input bit at_once = 1'b0);
    logic [31:0] data;
    logic slverr;
    apb_access(1'b0, addr, '0, data, slverr, at_once);
    if (slverr !== 1'b0) fail($sformatf("read of %h completed with pslverr", addr));
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", what, data, value, mask));
  endtask

  // configuration: what the registers hold and from when a first beat is sure to get it
  logic [23:0] cfg_loading = LOADING_RESET;
  logic [15:0] cfg_floor = FLOOR_RESET;
  real cfg_settle_ns = 0.0;
  bit cfg_request = 1'b0;
  logic [23:0] cfg_request_loading = '0;
  logic [15:0] cfg_request_floor = '0;

  task automatic cfg_write(input logic [23:0] loading, input logic [15:0] floor);
    cfg_settle_ns = 1.0e12;
    apb_write(ADDR_LOADING, {8'd0, loading});
    apb_write(ADDR_FLOOR, {16'd0, floor});
    cfg_loading = loading;
    cfg_floor = floor;
    cfg_settle_ns = apb_last_end_ns + 128.0 * period_ns;
  endtask

  // writes started by the source in the middle of an RBG
  initial begin
    forever begin
      wait (cfg_request);
      cfg_write(cfg_request_loading, cfg_request_floor);
      cfg_request = 1'b0;
    end
  end

  // srs source
  bit source_abort = 1'b0;
  bit source_garbage = 1'b0;
  int rbgs_opened = 0;
  int source_beat = 0;

  // inputs change on the falling edge of their clock, away from the edge that samples them
  task automatic srs_gap(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      srs_valid = 1'b0;
      if (source_garbage) begin
        srs_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        srs_user = 3'($urandom());
        srs_row = 3'($urandom());
        srs_rbg = 8'($urandom());
      end
    end
  endtask

  bit srs_request = 1'b0;
  bit srs_taken = 1'b0;
  logic [191:0] srs_request_data = '0;
  logic [2:0] srs_request_user = '0;
  logic [2:0] srs_request_row = '0;
  logic [7:0] srs_request_tag = '0;

  initial begin
    forever begin
      wait (srs_request);
      srs_taken = 1'b0;
      @(negedge clk);
      srs_valid = 1'b1;
      srs_data = srs_request_data;
      srs_user = srs_request_user;
      srs_row = srs_request_row;
      srs_rbg = srs_request_tag;
      forever begin
        @(posedge clk);
        if (source_abort) break;
        if (srs_ready === 1'b1 && rst_n === 1'b1) begin
          srs_taken = 1'b1;
          break;
        end
      end
      @(negedge clk);
      srs_valid = 1'b0;
      srs_request = 1'b0;
    end
  end

  task automatic srs_offer(input logic [191:0] data, input int user, input int row, input int tag,
                           output bit taken);
    srs_request_data = data;
    srs_request_user = 3'(user);
    srs_request_row = 3'(row);
    srs_request_tag = 8'(tag);
    srs_request = 1'b1;
    wait (!srs_request);
    taken = srs_taken;
  endtask

  task automatic open_rbg(input int case_id, input int index, input int tag);
    rbg_ref_t ref_rbg;
    logic [87:0] meta;
    meta = case_meta(case_id, index);
    ref_rbg.case_id = case_id;
    ref_rbg.index = index;
    ref_rbg.tag = tag;
    expect_q.push_back(ref_rbg);
    exp_clamps += int'(meta[15:8]);
    exp_zero_norms += int'(meta[7:0]);
    rbgs_opened++;
    if (meta[63:40] !== cfg_loading || meta[39:24] !== cfg_floor || cfg_request || $realtime < cfg_settle_ns)
      fail($sformatf("bench: %s RBG %0d sent under the wrong configuration", case_name(case_id), index));
  endtask

  // one process sends every RBG; gaps and a stall shape its timing, and a configuration
  // change for the RBG after it can be requested once its first beat is in
  bit rbg_request = 1'b0;
  int rbg_request_case = 0;
  int rbg_request_index = 0;
  int rbg_request_tag = 0;
  int rbg_request_beats = 64;
  int rbg_request_max_gap = 0;
  int rbg_request_fixed_gap = 0;
  int rbg_request_stall_after = -1;
  int rbg_request_stall_cycles = 0;
  bit rbg_request_next_cfg = 1'b0;
  logic [23:0] rbg_request_next_loading = '0;
  logic [15:0] rbg_request_next_floor = '0;

  initial begin
    forever begin
      bit taken;
      wait (rbg_request);
      for (int b = 0; b < rbg_request_beats; b++) begin
        if (b > 0 && rbg_request_fixed_gap > 0) srs_gap(rbg_request_fixed_gap);
        else if (b > 0 && rbg_request_max_gap > 0 && $urandom_range(0, 3) == 0)
          srs_gap($urandom_range(1, rbg_request_max_gap));
        if (b == rbg_request_stall_after) srs_gap(rbg_request_stall_cycles);
        source_beat = b;
        srs_offer(case_in(rbg_request_case, rbg_request_index, b), b / 8, b % 8, rbg_request_tag, taken);
        if (!taken) break;
        if (b == 0) begin
          open_rbg(rbg_request_case, rbg_request_index, rbg_request_tag);
          if (rbg_request_next_cfg) begin
            cfg_request_loading = rbg_request_next_loading;
            cfg_request_floor = rbg_request_next_floor;
            cfg_request = 1'b1;
          end
        end
        if (b == rbg_request_beats - 1) source_beat = 64;
      end
      rbg_request = 1'b0;
    end
  end

  task automatic send_rbg(input int case_id, input int index, input int tag, input int beats = 64,
                          input int max_gap = 0, input int fixed_gap = 0,
                          input int stall_after = -1, input int stall_cycles = 0,
                          input bit next_cfg = 1'b0, input logic [87:0] next_meta = '0);
    rbg_request_case = case_id;
    rbg_request_index = index;
    rbg_request_tag = tag;
    rbg_request_beats = beats;
    rbg_request_max_gap = max_gap;
    rbg_request_fixed_gap = fixed_gap;
    rbg_request_stall_after = stall_after;
    rbg_request_stall_cycles = stall_cycles;
    rbg_request_next_cfg = next_cfg;
    rbg_request_next_loading = next_meta[63:40];
    rbg_request_next_floor = next_meta[39:24];
    rbg_request = 1'b1;
    wait (!rbg_request);
  endtask

  task automatic stray_beat(input int user, input int row, input int tag);
    bit taken;
    srs_offer({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()}, user, row, tag, taken);
    if (taken) exp_order_errors++;
  endtask

  function automatic bit cfg_matches(rbg_ref_t rbg);
    logic [87:0] meta;
    meta = case_meta(rbg.case_id, rbg.index);
    return meta[63:40] === cfg_loading && meta[39:24] === cfg_floor;
  endfunction

  // a list of RBGs, each sent once the configuration it needs is sure to apply; with
  // overlap, a change is written while the RBG before it streams
  task automatic stream(input rbg_ref_t rbgs[$], input int max_gap = 0, input bit overlap = 1'b0);
    for (int j = 0; j < rbgs.size(); j++) begin
      logic [87:0] meta;
      logic [87:0] next;
      bit change;
      meta = case_meta(rbgs[j].case_id, rbgs[j].index);
      wait (!cfg_request);
      if (!cfg_matches(rbgs[j])) cfg_write(meta[63:40], meta[39:24]);
      while ($realtime < cfg_settle_ns) @(posedge clk);
      if (source_abort) return;
      change = 1'b0;
      next = '0;
      if (overlap && j + 1 < rbgs.size()) begin
        next = case_meta(rbgs[j + 1].case_id, rbgs[j + 1].index);
        change = next[63:24] !== meta[63:24];
      end
      send_rbg(rbgs[j].case_id, rbgs[j].index, rbgs[j].tag, 64, max_gap, 0, -1, 0, change, next);
      if (source_abort) return;
    end
  endtask

  int tag_counter = 0;

  function automatic int next_tag();
    tag_counter++;
    return (tag_counter - 1) % 256;
  endfunction

  function automatic rbg_ref_t make_ref(int case_id, int index, int tag);
    rbg_ref_t ref_rbg;
    ref_rbg.case_id = case_id;
    ref_rbg.index = index;
    ref_rbg.tag = tag;
    return ref_rbg;
  endfunction

  task automatic wait_drained(input real limit_ns);
    real start = $realtime;
    while (expect_q.size() > 0 && $realtime - start < limit_ns) @(posedge clk);
    if (expect_q.size() > 0)
      fail($sformatf("%0d RBGs still outstanding after %0.0f ns", expect_q.size(), limit_ns));
  endtask

  // status and counters against what the bench has sent
  task automatic check_counters(input string when);
    logic [11:0] addr [0:5];
    logic [31:0] value [0:5];
    string name [0:5];
    addr = '{ADDR_STATUS, ADDR_ORDER_ERRORS, ADDR_PADDED_RBGS, ADDR_PIVOT_CLAMPS, ADDR_ZERO_NORMS, ADDR_RBGS_DONE};
    name = '{"STATUS", "ORDER_ERRORS", "PADDED_RBGS", "PIVOT_CLAMPS", "ZERO_NORMS", "RBGS_DONE"};
    value[0] = {23'd0, 1'b1, 4'd0, exp_zero_norms > 0, exp_clamps > 0, exp_padded > 0, exp_order_errors > 0};
    value[1] = 32'(exp_order_errors);
    value[2] = 32'(exp_padded);
    value[3] = 32'(exp_clamps);
    value[4] = 32'(exp_zero_norms);
    value[5] = 32'(exp_done);
    for (int i = 0; i < 6; i++) apb_expect(addr[i], 32'hFFFF_FFFF, value[i], {name[i], " ", when});
  endtask

  task automatic finish_run();
    logic [31:0] data;
    wait_drained(200000.0);
    #800.0;
    check_counters("at the end");
    apb_expect(ADDR_PHASE, 32'hFFFF_FFFF, 32'd0, "PHASE at the end");
    apb_read(ADDR_RBG_CYCLES, data);
    if (data[31:16] !== 16'd0) fail("RBG_CYCLES_MAX reserved bits set");
    if (exp_done > 0 && data[15:0] == 16'd0) fail("RBG_CYCLES_MAX reads zero after traffic");
    repeat (4) @(posedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // tap master
  // one process runs every TAP sequence, a single step, an IR scan or a DR scan, for the
  // same reason
  localparam int TAP_OP_STEP = 1;
  localparam int TAP_OP_IR   = 2;
  localparam int TAP_OP_DR   = 3;

  int tap_request = 0;
  logic tap_request_tms = 1'b0;
  logic tap_request_tdi = 1'b0;
  int tap_request_length = 0;
  logic [63:0] tap_request_din = '0;
  logic [63:0] tap_response = '0;

  initial begin
    forever begin
      logic [3:0] tms_head;
      int head;
      wait (tap_request != 0);
      tap_response = '0;
      if (tap_request != TAP_OP_STEP) begin
        #1.0;
        if (tap_state != TAP_IDLE) fail("bench: scan not from Run-Test/Idle");
      end
      // select, capture and shift; the IR path passes Select-IR
      head = (tap_request == TAP_OP_IR) ? 4 : (tap_request == TAP_OP_DR) ? 3 : 0;
      tms_head = (tap_request == TAP_OP_IR) ? 4'b0011 : 4'b0001;
      for (int i = 0; i < head; i++) begin
        @(negedge tap_tck);
        tap_tms = tms_head[i];
        tap_tdi = 1'b0;
        @(posedge tap_tck);
      end
      if (tap_request == TAP_OP_STEP) begin
        @(negedge tap_tck);
        tap_tms = tap_request_tms;
        tap_tdi = tap_request_tdi;
        @(posedge tap_tck);
        tap_response[0] = tap_tdo;
      end else begin
        for (int i = 0; i < tap_request_length; i++) begin
          @(negedge tap_tck);
          tap_tms = (i == tap_request_length - 1);
          tap_tdi = tap_request_din[i];
          @(posedge tap_tck);
          tap_response[i] = tap_tdo;
        end
        // Update, where an instruction takes effect on the falling edge, then Run-Test/Idle
        @(negedge tap_tck);
        tap_tms = 1'b1;
        @(posedge tap_tck);
        if (tap_request == TAP_OP_IR && tap_request_din[3:0] != IR_MBIST) bist_hold = 1'b0;
        @(negedge tap_tck);
        tap_tms = 1'b0;
        @(posedge tap_tck);
      end
      tap_request = 0;
    end
  end

  task automatic tap_run(input int op, input logic tms, input logic tdi, input int length,
                         input logic [63:0] din, output logic [63:0] dout);
    tap_request_tms = tms;
    tap_request_tdi = tdi;
    tap_request_length = length;
    tap_request_din = din;
    tap_request = op;
    wait (tap_request == 0);
    dout = tap_response;
  endtask

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    logic [63:0] dout;
    tap_run(TAP_OP_STEP, tms, tdi, 0, '0, dout);
    tdo = dout[0];
  endtask

  task automatic tap_steps(input logic tms, input int count);
    logic tdo;
    repeat (count) tap_step(tms, 1'b0, tdo);
  endtask

  task automatic tap_to_idle();
    logic tdo;
    tap_steps(1'b1, 5);
    tap_step(1'b0, 1'b0, tdo);
    #1.0;
    if (tap_state != TAP_IDLE) fail("bench: TAP not in Run-Test/Idle");
  endtask

  task automatic tap_shift_ir(input logic [3:0] ir, output logic [3:0] captured);
    logic [63:0] dout;
    tap_run(TAP_OP_IR, 1'b0, 1'b0, 4, {60'd0, ir}, dout);
    captured = dout[3:0];
  endtask

  task automatic tap_load_ir(input logic [3:0] ir);
    logic [3:0] captured;
    tap_shift_ir(ir, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] din, output logic [63:0] dout);
    tap_run(TAP_OP_DR, 1'b0, 1'b0, length, din, dout);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] dout;
    tap_shift_dr(32, 64'h0, dout);
    if (dout[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %s reads %h", when, dout[31:0]));
  endtask

  task automatic check_bypass(input logic [3:0] ir, input string name);
    logic [63:0] din;
    logic [63:0] dout;
    tap_load_ir(ir);
    din = {$urandom(), $urandom()};
    tap_shift_dr(17, din, dout);
    if (dout[0] !== 1'b0) fail($sformatf("%s: bypass register did not capture 0", name));
    if (dout[16:1] !== din[15:0])
      fail($sformatf("%s: shifted out %h for %h, not one bit of delay", name, dout[16:0], din[15:0]));
  endtask

  // TRST with TMS high, then TMS = 0, 1, 0, 0 straight into Shift-DR
  task automatic tap_trst_to_shift(input real hold_ns, input bit stop_tck = 1'b0);
    logic [63:0] dout;
    tap_tms = 1'b1;
    if (stop_tck) begin
      // the whole pulse falls while tck is held low
      tck_stopped = 1'b1;
      @(negedge tap_tck);
      #3.1;
      tap_trst_n = 1'b0;
      bist_hold = 1'b0;
      #(hold_ns);
      tap_trst_n = 1'b1;
      #3.0;
      tap_tms = 1'b0;
      tck_stopped = 1'b0;
    end else begin
      #3.1;
      tap_trst_n = 1'b0;
      bist_hold = 1'b0;
      #(hold_ns);
      @(negedge tap_tck);
      #14.0;
      tap_trst_n = 1'b1;
      #3.0;
      tap_tms = 1'b0;
    end
    @(posedge tap_tck);
    #1.0;
    if (tap_state != TAP_IDLE) fail("bench: first TCK edge after TRST did not reach Run-Test/Idle");
    // TMS 1, 0, 0 then shift, as a DR scan from Run-Test/Idle
    tap_shift_dr(32, 64'h0, dout);
    if (dout[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after TRST and TMS 0,1,0,0 reads %h", dout[31:0]));
  endtask

  // bist status scans
  logic [31:0] bist_final_flags = '0;
  bit bist_final_seen = 1'b0;
  int bist_rank = 0;
  bit bist_restart = 1'b0;

  function automatic int bist_state_rank(logic [1:0] state);
    case (state)
      BIST_IDLE:    return 0;
      BIST_WAITING: return 1;
      BIST_RUNNING: return 2;
      default:      return 3;
    endcase
  endfunction

  function automatic string bist_state_name(logic [1:0] state);
    case (state)
      BIST_IDLE:    return "idle";
      BIST_WAITING: return "waiting";
      BIST_RUNNING: return "running";
      default:      return "done";
    endcase
  endfunction

  task automatic bist_capture(input bit full, input logic [31:0] expect_flags, output logic [1:0] state);
    logic [63:0] dout;
    logic [31:0] flags;
    tap_shift_dr(full ? 34 : 2, 64'h0, dout);
    state = dout[1:0];
    flags = dout[33:2];
    if ($isunknown(state)) begin
      fail("BIST state unknown");
      return;
    end
    if (bist_state_rank(state) < bist_rank) begin
      // a core reset sends a session back to idle once, and it then runs again from the start
      if (bist_restart && state == BIST_IDLE) begin
        bist_rank = 0;
        bist_restart = 1'b0;
        bist_final_seen = 1'b0;
      end else begin
        fail($sformatf("BIST state went back to %s", bist_state_name(state)));
      end
    end
    if (bist_state_rank(state) > bist_rank) bist_rank = bist_state_rank(state);
    if (state == BIST_WAITING || state == BIST_RUNNING) bist_hold = 1'b1;
    if ((state == BIST_RUNNING || state == BIST_DONE) && (expect_q.size() > 0 || ingress_open))
      fail($sformatf("BIST %s while %0d RBGs have not left", bist_state_name(state), expect_q.size()));
    if (full && state == BIST_DONE) begin
      if (flags !== expect_flags)
        fail($sformatf("BIST done with fail flags %h, expected %h", flags, expect_flags));
      if (bist_final_seen && flags !== bist_final_flags)
        fail($sformatf("BIST fail flags changed after done: %h then %h", bist_final_flags, flags));
      bist_final_seen = 1'b1;
      bist_final_flags = flags;
    end
    if (full && state == BIST_IDLE && flags !== '0) fail("BIST idle with fail flags set");
  endtask

  task automatic bist_start();
    bist_rank = 0;
    bist_final_seen = 1'b0;
    tap_load_ir(IR_MBIST);
  endtask

  // polls until the state reaches target, or fails after polls scans
  task automatic bist_wait_for(input logic [1:0] target, input bit full, input logic [31:0] expect_flags,
                               input int polls);
    logic [1:0] state;
    for (int i = 0; i < polls; i++) begin
      bist_capture(full, expect_flags, state);
      if (bist_state_rank(state) >= bist_state_rank(target)) return;
    end
    fail($sformatf("BIST did not reach %s", bist_state_name(target)));
  endtask

  task automatic bist_complete(input logic [31:0] expect_flags, input bit poll_full = 1'b1);
    logic [1:0] state;
    bist_wait_for(BIST_DONE, poll_full, expect_flags, poll_full ? 60 : 400);
    repeat (2) bist_capture(1'b1, expect_flags, state);
    if (state != BIST_DONE) fail("BIST left done while the session lasted");
  endtask

  // power-on: all three resets, then checks from the release on
  // the resets start released and fall just after time 0, so that every asynchronous clear
  // sees an edge before the first clock; a register that starts at random is then cleared at once
  task automatic power_on();
    #0.1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    tap_trst_n = 1'b0;
    #200.0;
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    @(negedge apb_pclk);
    #1.3;
    apb_presetn = 1'b1;
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    checks_on = 1'b1;
    apb_checks = 1'b1;
    @(negedge tap_tck);
    tap_tms = 1'b0;
    @(posedge tap_tck);
  endtask

  // runs

  task automatic test_workload();
    rbg_ref_t head[$];
    rbg_ref_t tail[$];
    logic [31:0] phase;
    logic [31:0] cycles_max;
    real wait_start;
    real window_end_ns = -1.0;
    bit closed = 1'b0;
    watchdog_ns = 250000.0;
    ready_mode = READY_HIGH;
    for (int i = 0; i < 137; i++) begin
      if (i < 8) head.push_back(make_ref(CASE_WORKLOAD, i % 16, i % 256));
      else tail.push_back(make_ref(CASE_WORKLOAD, i % 16, i % 256));
    end
    stream(head);

    // pause until all eight partitions map
    wait_start = $realtime;
    forever begin
      apb_read(ADDR_PHASE, phase);
      if (phase[23:0] == ALL_MAPPING) break;
      if ($realtime - wait_start > 20000.0) begin
        fail($sformatf("PHASE never showed all eight partitions in mapping (last %h)", phase));
        break;
      end
    end
    window_armed = 1'b1;

    fork
      stream(tail);
      begin
        // the window lasts while PHASE keeps reading all-mapping
        while (!closed) begin
          apb_read(ADDR_PHASE, phase);
          if (phase[23:0] == ALL_MAPPING) begin
            if (window_first_ns >= 0.0) window_end_ns = last_srs_ns;
          end else begin
            closed = 1'b1;
          end
        end
        window_armed = 1'b0;
      end
    join

    wait_drained(100000.0);
    if (window_first_ns < 0.0 || window_end_ns < window_first_ns) begin
      fail("no window with all eight partitions in mapping while SRS beats were transferred");
    end else begin
      $display("FIGURE peak_start_ns %0d", longint'($ceil(window_first_ns)));
      $display("FIGURE peak_end_ns %0d", longint'($floor(window_end_ns)));
    end
    $display("FIGURE carrier_cycles %0d", last_weight_cycle - first_srs_cycle);
    #800.0;
    apb_read(ADDR_RBG_CYCLES, cycles_max);
    $display("FIGURE rbg_cycles %0d", cycles_max[15:0]);
    if (exp_done != 137) fail($sformatf("%0d RBGs left, expected 137", exp_done));
    finish_run();
  endtask

  // schedule of an RBG that enters an idle block with weight_ready high: the count of partition p
  // starts COUNT_START + p/2 cycles after the last SRS beat, later by the union's two passes when
  // it is padded, and ends COUNT_END - p/2 cycles before the last weight beat
  localparam int COUNT_START = 315;
  localparam int COUNT_END = 6;
  localparam int SUM_PASS = 297;
  localparam int PAD_PASS = 69;

  function automatic int rbg_count(input int beams, input int copy_wait);
    return 2803 + 109 * beams + 35 * (beams % 2) + copy_wait;
  endfunction

  // the beams case's first eleven RBGs (B = 8 with unions of 8, 5 and 2, then B = 9 to 16), each
  // alone in an idle block, so that every partition takes at least one
  localparam int SCHEDULE_RBGS = 11;

  task automatic check_schedule();
    ready_mode = READY_HIGH;
    for (int j = 0; j < SCHEDULE_RBGS; j++) begin
      logic [87:0] meta;
      logic [31:0] cycles_max;
      int index;
      int beams;
      int union_size;
      int copy_wait;
      int partition;
      int passes;
      int first_expected;
      int count_expected;
      longint unsigned transfers;
      longint unsigned srs_last;
      longint unsigned weight_first;
      longint unsigned weight_last;
      index = j;
      meta = case_meta(CASE_BEAMS, index);
      beams = int'(meta[23:16]);
      union_size = int'(meta[79:72]);
      copy_wait = int'(meta[87:80]);
      partition = rbgs_opened % 8;
      passes = (union_size < 8) ? SUM_PASS + PAD_PASS * (8 - union_size) : 0;

      apb_write(ADDR_CTRL, 32'h0000_0001);
      clear_expected_counts();
      #400.0;

      transfers = weight_transfers;
      send_rbg(CASE_BEAMS, index, j);
      srs_last = last_srs_cycle;
      wait (weight_transfers > transfers);
      weight_first = last_weight_cycle;
      wait (weight_transfers == transfers + 64);
      weight_last = last_weight_cycle;
      #500.0;
      apb_read(ADDR_RBG_CYCLES, cycles_max);

      count_expected = int'(weight_last - srs_last) - (COUNT_START + partition / 2 + passes)
                       - (COUNT_END - partition / 2);
      first_expected = COUNT_START + passes + rbg_count(beams, copy_wait) + COUNT_END - 63 * 4;
      $display("BENCH SCHEDULE beams RBG %0d (B %0d, union %0d, d %0d, partition %0d): first weight beat %0d, expected %0d, %s",
               index, beams, union_size, copy_wait, partition, weight_first - srs_last, first_expected,
               $sformatf("RBG_CYCLES_MAX %0d, expected %0d", cycles_max, count_expected));
      if (int'(weight_first - srs_last) != first_expected)
        fail($sformatf("beams RBG %0d: first weight beat %0d cycles after the last SRS beat, expected %0d",
                       index, weight_first - srs_last, first_expected));
      if (int'(cycles_max) != count_expected)
        fail($sformatf("beams RBG %0d: RBG_CYCLES_MAX %0d, expected %0d from its SRS and weight beats",
                       index, cycles_max, count_expected));
    end
  endtask

  // union sizes and random channels, with random gaps and weight_ready
  task automatic test_union();
    rbg_ref_t rbgs[$];
    watchdog_ns = 300000.0;
    check_schedule();
    source_garbage = 1'b1;
    ready_mode = READY_RANDOM;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 6; i++) begin
        rbgs.push_back(make_ref(CASE_UNION, i, 0));
        if (6 * round + i < case_rbgs[CASE_BEAMS]) rbgs.push_back(make_ref(CASE_BEAMS, 6 * round + i, 0));
      end
      for (int i = 0; i < 3; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, $urandom_range(0, 15), 0));
    end
    for (int i = 0; i < 6; i++) rbgs.push_back(make_ref(CASE_UNION, 5 - i, 0));
    foreach (rbgs[i]) rbgs[i].tag = i;
    stream(rbgs, 6);
    finish_run();
  endtask

  // design-review findings
  task automatic test_review();
    rbg_ref_t rbgs[$];
    rbg_ref_t held[$];
    logic [31:0] phase;
    bit seen_wait;
    bit all_busy;
    int transfers_before;
    watchdog_ns = 250000.0;

    // the case in order after reset, so that its B = 12 RBG follows a B = 16 RBG on one partition
    ready_mode = READY_RANDOM;
    for (int i = 0; i < case_rbgs[CASE_REVIEW]; i++) rbgs.push_back(make_ref(CASE_REVIEW, i, i));
    stream(rbgs, 0, 1'b1);
    wait_drained(100000.0);
    #800.0;
    check_counters("after the review case");

    // weight_ready held low until every buffer is full
    ready_mode = READY_LOW;
    for (int i = 0; i < 48; i++) held.push_back(make_ref(CASE_WORKLOAD, i % 16, 64 + i));
    transfers_before = int'(weight_transfers);
    fork
      stream(held);
      begin
        repeat (24000) @(posedge clk);
        if (cycle - last_srs_cycle < 6000)
          fail("SRS still accepted with weight_ready held low for 24,000 cycles");
        if (rbgs_opened >= case_rbgs[CASE_REVIEW] + 48)
          fail("all 48 RBGs accepted with weight_ready held low");
        seen_wait = 1'b0;
        all_busy = 1'b1;
        repeat (4) begin
          apb_read(ADDR_PHASE, phase);
          for (int p = 0; p < 8; p++) begin
            if (phase[3*p +: 3] == 3'd7) seen_wait = 1'b1;
            if (phase[3*p +: 3] == 3'd0) all_busy = 1'b0;
          end
        end
        if (!seen_wait) fail($sformatf("no partition waits for the weight RAM (PHASE %h)", phase));
        if (!all_busy) fail($sformatf("a partition reads idle while RBGs wait (PHASE %h)", phase));
        if (int'(weight_transfers) != transfers_before) fail("weight beats transferred with weight_ready low");
        ready_mode = READY_HIGH;
      end
    join
    finish_run();
  endtask

  // channels from full scale down to 1/512, a strong user among weak ones, and a silent
  // user 0; the case is streamed from reset, so its RBG i lands on partition i mod 8
  task automatic test_amplitude();
    rbg_ref_t rbgs[$];
    watchdog_ns = 150000.0;
    ready_mode = READY_RANDOM;
    for (int i = 0; i < case_rbgs[CASE_AMPLITUDE]; i++) rbgs.push_back(make_ref(CASE_AMPLITUDE, i, 200 + i));
    stream(rbgs, 0, 1'b1);
    wait_drained(100000.0);
    #800.0;
    check_counters("after the amplitude case");

    // again with gaps, now from partition 6 on
    ready_mode = READY_HIGH;
    foreach (rbgs[i]) rbgs[i].tag = 100 + i;
    stream(rbgs, 2, 1'b1);

    // the limits case, each RBG under its own configuration
    rbgs.delete();
    for (int i = 0; i < case_rbgs[CASE_LIMITS]; i++) rbgs.push_back(make_ref(CASE_LIMITS, i, 50 + i));
    stream(rbgs, 0, 1'b1);
    wait_drained(100000.0);
    #800.0;
    check_counters("after the limits case");
    finish_run();
  endtask

  // malformed input, counters, sticky flags and clear
  task automatic test_malformed();
    rbg_ref_t rbgs[$];
    watchdog_ns = 200000.0;
    ready_mode = READY_HIGH;

    // a beat with no RBG open
    stray_beat(3, 2, 64);
    send_rbg(CASE_WORKLOAD, 0, 1);

    // cut short by the next RBG's first beat
    send_rbg(CASE_PADDED, 0, 2, 20);
    exp_order_errors++;
    exp_padded++;
    send_rbg(CASE_WORKLOAD, 1, 3);

    // restarted with the same srs_rbg
    send_rbg(CASE_PADDED, 0, 4, 20);
    exp_order_errors++;
    exp_padded++;
    send_rbg(CASE_PADDED, 1, 4);

    // a row out of order, then beats while no RBG is open
    send_rbg(CASE_PADDED, 0, 5, 20);
    stray_beat(2, 5, 5);
    exp_padded++;
    stray_beat(2, 4, 5);
    stray_beat(2, 6, 5);

    // a long pause without BIST leaves the RBG open
    send_rbg(CASE_WORKLOAD, 2, 6, 64, 0, 0, 30, 3000);

    for (int i = 3; i < 11; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, i, 4 + i));
    stream(rbgs);
    wait_drained(100000.0);
    #800.0;
    check_counters("after the malformed input");

    // clear, then counting starts again
    apb_write(ADDR_CTRL, 32'h0000_0000);
    #800.0;
    check_counters("after a CTRL write of 0");
    apb_write(ADDR_CTRL, 32'h0000_0001);
    clear_expected_counts();
    #800.0;
    check_counters("after CTRL.clear");
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL");
    stray_beat(1, 1, 65);
    send_rbg(CASE_PADDED, 0, 20, 20);
    exp_order_errors++;
    exp_padded++;
    send_rbg(CASE_WORKLOAD, 12, 21);
    finish_run();
  endtask

  // each reset alone in the middle of traffic
  task automatic test_resets();
    rbg_ref_t rbgs[$];
    logic [31:0] data;
    real release_ns;
    real first_after_ns;
    int opened;
    longint unsigned transfers_at_release;
    watchdog_ns = 250000.0;
    ready_mode = READY_HIGH;
    cfg_write(24'h004000, 16'h0100);

    // core reset in the middle of RBG 5
    for (int i = 0; i < 10; i++) rbgs.push_back(make_ref(CASE_CONFIG, i, i));
    fork
      stream(rbgs);
      begin
        wait (rbgs_opened == 6 && source_beat == 30);
        #0.37;
        rst_n = 1'b0;
        source_abort = 1'b1;
      end
    join
    expect_q.delete();
    expect_beat = 0;
    clear_expected_counts();
    #700.0;
    apb_read(ADDR_STATUS, data);
    if (data !== 32'd0) fail($sformatf("STATUS reads %h after 700 ns of core reset", data));
    apb_expect(ADDR_RBGS_DONE, 32'hFFFF_FFFF, 32'd0, "RBGS_DONE during core reset");
    source_abort = 1'b0;

    // srs_valid is up before the release; the first beat must wait for the configuration
    rbgs.delete();
    for (int i = 10; i < 16; i++) rbgs.push_back(make_ref(CASE_CONFIG, i, i));
    for (int i = 0; i < 4; i++) rbgs.push_back(make_ref(CASE_CONFIG, i, 16 + i));
    transfers_at_release = srs_transfers;
    fork
      stream(rbgs);
      begin
        @(negedge clk);
        #0.21;
        rst_n = 1'b1;
        release_ns = $realtime;
        // a read that starts 400 ns after the first beat must see cfg_loaded
        wait (srs_transfers > transfers_at_release);
        first_after_ns = $realtime;
        while ($realtime < first_after_ns + 1200.0) begin
          real started;
          started = $realtime;
          apb_read(ADDR_STATUS, data);
          if (started > first_after_ns + 400.0 && data[8] !== 1'b1)
            fail("STATUS.cfg_loaded low after SRS beats were accepted");
        end
      end
    join
    wait_drained(100000.0);
    #800.0;
    check_counters("after the core reset");

    // APB reset while RBG k streams; RBG k keeps the old configuration, k+1 on take the defaults
    rbgs.delete();
    rbgs.push_back(make_ref(CASE_CONFIG, 4, 30));
    rbgs.push_back(make_ref(CASE_CONFIG, 5, 31));
    for (int i = 6; i < 12; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, i, 26 + i));
    opened = rbgs_opened;
    fork
      stream(rbgs);
      begin
        wait (rbgs_opened == opened + 2);
        #0.53;
        apb_presetn = 1'b0;
        cfg_loading = LOADING_RESET;
        cfg_floor = FLOOR_RESET;
        cfg_settle_ns = 1.0e12;
        #55.0;
        @(negedge apb_pclk);
        #1.7;
        apb_presetn = 1'b1;
        release_ns = $realtime;
        // the reset values travel like a write that ends two cycles after the release
        cfg_settle_ns = release_ns + 20.0 + 128.0 * period_ns;
        #0.1;
        apb_expect(ADDR_LOADING, 32'hFFFF_FFFF, {8'd0, LOADING_RESET}, "CFG_LOADING after APB reset", 1'b1);
        apb_expect(ADDR_FLOOR, 32'hFFFF_FFFF, {16'd0, FLOOR_RESET}, "CFG_FLOOR after APB reset");
        apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after APB reset");
        apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after APB reset");
      end
    join
    wait_drained(100000.0);
    #800.0;
    check_counters("after the APB reset");

    // TRST while RBGs stream and a DR scan is under way
    rbgs.delete();
    for (int i = 12; i < 16; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, i, 40 + i));
    for (int i = 0; i < 4; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, i, 60 + i));
    fork
      stream(rbgs);
      begin
        // into Shift-DR of the bypass register, and TRST five bits later
        tap_load_ir(IR_BYPASS);
        tap_steps(1'b1, 1);
        tap_steps(1'b0, 7);
        tap_trst_to_shift(90.0);
      end
    join
    finish_run();
  endtask

  // registers, and a configuration written in the middle of a carrier
  task automatic test_apb();
    rbg_ref_t rbgs[$];
    logic [31:0] data;
    logic slverr;
    logic [11:0] unmapped [0:7];
    logic [11:0] readonly [0:8];
    watchdog_ns = 150000.0;
    ready_mode = READY_HIGH;

    // reset values
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL");
    apb_expect(ADDR_LOADING, 32'hFFFF_FFFF, {8'd0, LOADING_RESET}, "CFG_LOADING reset value");
    apb_expect(ADDR_FLOOR, 32'hFFFF_FFFF, {16'd0, FLOOR_RESET}, "CFG_FLOOR reset value");
    apb_expect(ADDR_STATUS, 32'hFFFF_FEFF, 32'd0, "STATUS reset value");
    for (logic [11:0] addr = ADDR_ORDER_ERRORS; addr <= ADDR_PHASE; addr += 4)
      apb_expect(addr, 32'hFFFF_FFFF, 32'd0, $sformatf("register %h reset value", addr));
    #800.0;
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0100, "STATUS once configured");

    // unmapped addresses
    unmapped = '{12'h030, 12'h034, 12'h0FC, 12'h100, 12'h408, 12'h80C, 12'hFFC, 12'h00A};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, data, slverr);
      if (slverr !== 1'b1) fail($sformatf("read of unmapped %h without pslverr", unmapped[i]));
      if (data !== 32'd0) fail($sformatf("read of unmapped %h returned %h", unmapped[i], data));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, slverr);
      if (slverr !== 1'b1) fail($sformatf("write to unmapped %h without pslverr", unmapped[i]));
    end
    apb_expect(ADDR_LOADING, 32'hFFFF_FFFF, {8'd0, LOADING_RESET}, "CFG_LOADING after unmapped writes");
    apb_expect(ADDR_FLOOR, 32'hFFFF_FFFF, {16'd0, FLOOR_RESET}, "CFG_FLOOR after unmapped writes");

    // read-only registers
    readonly = '{ADDR_ID, ADDR_STATUS, ADDR_ORDER_ERRORS, ADDR_PADDED_RBGS, ADDR_PIVOT_CLAMPS,
                 ADDR_ZERO_NORMS, ADDR_RBGS_DONE, ADDR_RBG_CYCLES, ADDR_PHASE};
    foreach (readonly[i]) begin
      apb_access(1'b1, readonly[i], 32'hFFFF_FFFF, data, slverr);
      if (slverr !== 1'b1) fail($sformatf("write to read-only %h without pslverr", readonly[i]));
    end
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    #800.0;
    check_counters("after writes to read-only registers");
    apb_expect(ADDR_LOADING, 32'hFFFF_FFFF, {8'd0, LOADING_RESET}, "CFG_LOADING after read-only writes");
    apb_expect(ADDR_FLOOR, 32'hFFFF_FFFF, {16'd0, FLOOR_RESET}, "CFG_FLOOR after read-only writes");

    // read and write
    for (int i = 0; i < 8; i++) begin
      logic [31:0] pattern;
      pattern = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0000_0000 : $urandom();
      apb_write(ADDR_LOADING, pattern);
      apb_write(ADDR_FLOOR, ~pattern);
      apb_expect(ADDR_LOADING, 32'hFFFF_FFFF, {8'd0, pattern[23:0]}, "CFG_LOADING read back");
      apb_expect(ADDR_FLOOR, 32'hFFFF_FFFF, {16'd0, ~pattern[15:0]}, "CFG_FLOOR read back");
    end
    apb_write(ADDR_LOADING, {8'd0, LOADING_RESET});
    apb_write(ADDR_FLOOR, {16'd0, FLOOR_RESET});
    cfg_settle_ns = apb_last_end_ns + 128.0 * period_ns;

    // the configuration changes during RBG 3 and back during RBG 11
    for (int i = 0; i < 16; i++)
      rbgs.push_back(make_ref((i >= 4 && i < 12) ? CASE_CONFIG : CASE_WORKLOAD, i, i));
    stream(rbgs, 0, 1'b1);
    wait_drained(100000.0);
    #800.0;
    check_counters("after the configuration changes");

    // clear with events behind it, then count again
    stray_beat(4, 4, 128);
    send_rbg(CASE_PADDED, 0, 129, 20);
    exp_order_errors++;
    exp_padded++;
    send_rbg(CASE_WORKLOAD, 0, 130);
    wait_drained(100000.0);
    #800.0;
    check_counters("before CTRL.clear");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    clear_expected_counts();
    #800.0;
    check_counters("after CTRL.clear");
    stray_beat(5, 5, 131);
    #800.0;
    check_counters("after an order error following the clear");
    finish_run();
  endtask

  // tap instructions and memory BIST sessions
  task automatic test_tap();
    rbg_ref_t rbgs[$];
    logic [1:0] state;
    watchdog_ns = 250000.0;
    ready_mode = READY_HIGH;

    check_idcode("after TRST");
    check_bypass(IR_BYPASS, "BYPASS");
    check_bypass(IR_SAMPLE, "SAMPLE/PRELOAD");
    check_bypass(IR_EXTEST, "EXTEST");
    check_bypass(4'b0101, "code 0101");
    check_bypass(4'b1001, "code 1001");
    tap_load_ir(IR_IDCODE);
    check_idcode("after loading IDCODE");
    tap_load_ir(IR_BYPASS);
    tap_to_idle();
    check_idcode("after Test-Logic-Reset by TMS");
    tap_trst_to_shift(100.0);

    // from idle, all 32 SRAMs pass
    bist_start();
    bist_complete(32'd0);
    tap_load_ir(IR_BYPASS);
    for (int i = 0; i < 8; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, i, next_tag()));
    stream(rbgs);
    wait_drained(100000.0);

    // weight_ready low keeps the session waiting
    ready_mode = READY_LOW;
    rbgs.delete();
    for (int i = 8; i < 14; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, i, next_tag()));
    stream(rbgs);
    bist_start();
    bist_wait_for(BIST_WAITING, 1'b0, 32'd0, 8);
    repeat (6) begin
      bist_capture(1'b1, 32'd0, state);
      if (state != BIST_WAITING)
        fail($sformatf("BIST %s with weight_ready held low", bist_state_name(state)));
    end
    ready_mode = READY_HIGH;
    bist_complete(32'd0);
    tap_load_ir(IR_BYPASS);
    rbgs.delete();
    for (int i = 0; i < 4; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, i + 4, next_tag()));
    stream(rbgs);
    wait_drained(100000.0);

    // Test-Logic-Reset by TMS while running ends the session
    bist_start();
    bist_wait_for(BIST_RUNNING, 1'b0, 32'd0, 80);
    bist_hold = 1'b0;
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
    check_idcode("after TMS reset of a BIST session");
    rbgs.delete();
    for (int i = 0; i < 4; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, i + 10, next_tag()));
    stream(rbgs);
    wait_drained(100000.0);

    // TRST while running ends it as well
    bist_start();
    bist_wait_for(BIST_RUNNING, 1'b0, 32'd0, 80);
    tap_trst_to_shift(60.0, 1'b1);
    rbgs.delete();
    for (int i = 0; i < 9; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, (i * 3) % 16, next_tag()));
    stream(rbgs);
    finish_run();
  endtask

  // BIST asked for while a carrier streams
  task automatic test_bist_traffic();
    rbg_ref_t rbgs[$];
    logic [1:0] state;
    watchdog_ns = 250000.0;
    tag_counter = 20;
    ready_mode = READY_HIGH;

    // the request lands in the middle of a slow RBG
    for (int i = 0; i < 10; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, i, i));
    fork
      begin
        stream(rbgs);
        send_rbg(CASE_WORKLOAD, 10, 10, 64, 0, 40);
        rbgs.delete();
        for (int i = 11; i < 20; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, i % 16, i));
        stream(rbgs);
      end
      begin
        wait (rbgs_opened == 11 && source_beat >= 8);
        bist_start();
        if (!ingress_open) fail("bench: BIST request did not land inside an RBG");
        bist_wait_for(BIST_RUNNING, 1'b0, 32'd0, 400);
        bist_complete(32'd0);
        repeat (400) @(posedge clk);
        tap_load_ir(IR_BYPASS);
      end
    join
    wait_drained(100000.0);

    // an RBG left open while BIST waits is padded after 1,024 idle cycles
    send_rbg(CASE_PADDED, 0, 160, 20);
    repeat (50) @(posedge clk);
    exp_padded++;
    bist_start();
    bist_wait_for(BIST_RUNNING, 1'b0, 32'd0, 400);
    bist_complete(32'd0);
    tap_load_ir(IR_BYPASS);
    rbgs.delete();
    for (int i = 0; i < 10; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, (i * 5) % 16, next_tag()));
    stream(rbgs);
    finish_run();
  endtask

  // the fail flag of the scratch SRAM of partition 5
  localparam logic [31:0] STUCK_FLAG = 32'd1 << (4 * 5 + 2);

  // a read whose setup phase is the next rising apb_pclk edge
  task automatic apb_read_next_edge(input logic [11:0] addr, output logic [31:0] data, output logic slverr);
    apb_access(1'b0, addr, '0, data, slverr, apb_pclk === 1'b0);
  endtask

  // the rising edge of each port's clock, counted from the reset edge, at which the port first responds
  localparam int IDLE_CAPTURE_EDGE = 4;
  localparam int APB_EDGE_AFTER_CORE_RESET = 2;
  localparam int APB_EDGE_AFTER_APB_RESET = 4;
  localparam int APB_EDGE_AFTER_TRST = 2;
  localparam int SRS_EDGE_AFTER_UPDATE = 5;
  localparam int SRS_EDGE_AFTER_TRST = 11;
  localparam int SRS_EDGE_AFTER_TRST_RELEASE = 2;

  // a session whose engines have run for a while
  task automatic bist_start_running();
    bist_start();
    bist_wait_for(BIST_RUNNING, 1'b0, 32'd0, 80);
    #500.0;
  endtask

  // polls the session to done, with the edge that captured it
  task automatic bist_poll_done(output real done_ns);
    logic [1:0] state;
    state = BIST_IDLE;
    for (int i = 0; i < 400 && state != BIST_DONE; i++) bist_capture(1'b0, 32'd0, state);
    done_ns = tap_capture_ns;
  endtask

  // another instruction ends the session and lets the beat offered since the reset in
  task automatic bist_end_session(input longint unsigned transfers, input string reset);
    if (srs_transfers != transfers) fail($sformatf("SRS beat taken in a BIST session after %s", reset));
    tap_load_ir(IR_BYPASS);
    wait (srs_transfers > transfers);
    if (edges_after(tap_update_ir_ns, last_srs_ns, period_ns) != SRS_EDGE_AFTER_UPDATE)
      fail($sformatf("first SRS beat after %s taken %0d clk edges after Update-IR, expected %0d", reset,
                     edges_after(tap_update_ir_ns, last_srs_ns, period_ns), SRS_EDGE_AFTER_UPDATE));
  endtask

  // rst_n alone while the engines run: they start March C- again from the first element, so done
  // comes a whole run after the release
  task automatic bist_core_reset();
    logic [1:0] state;
    logic [31:0] data;
    logic slverr;
    real assert_ns;
    real release_ns;
    real done_ns;
    longint unsigned transfers;
    bist_start_running();
    @(posedge tap_tck);
    #1.0;
    rst_n = 1'b0;
    assert_ns = $realtime;
    bist_restart = 1'b1;
    clear_expected_counts();
    fork
      begin
        @(posedge tap_tck);
        bist_capture(1'b1, 32'd0, state);
        if (state != BIST_IDLE || edges_after(assert_ns, tap_capture_ns, 40.0) != IDLE_CAPTURE_EDGE)
          fail($sformatf("BIST %s at tck edge %0d of a core reset, expected idle at edge %0d", bist_state_name(state),
                         edges_after(assert_ns, tap_capture_ns, 40.0), IDLE_CAPTURE_EDGE));
      end
      begin
        apb_expect(ADDR_LOADING, 32'hFFFF_FFFF, {8'd0, cfg_loading}, "CFG_LOADING during core reset");
        apb_expect(ADDR_FLOOR, 32'hFFFF_FFFF, {16'd0, cfg_floor}, "CFG_FLOOR during core reset");
        // the copies of core state are at most 400 ns old, and the core's flags and counters
        // are cleared by its reset
        apb_expect(ADDR_STATUS, 32'h0000_0100, 32'd0, "STATUS.cfg_loaded during core reset");
        while ($realtime < assert_ns + 400.0) @(posedge apb_pclk);
        apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS 400 ns into a core reset");
        apb_expect(ADDR_ORDER_ERRORS, 32'hFFFF_FFFF, 32'd0, "ORDER_ERRORS 400 ns into a core reset");
      end
    join

    // the beat is up before the release; it opens no RBG, so the next session need not wait
    transfers = srs_transfers;
    fork
      stray_beat(3, 2, 70);
    join_none
    repeat (2) @(negedge clk);
    #0.21;
    rst_n = 1'b1;
    release_ns = $realtime;
    bist_restart = 1'b0;
    fork
      begin
        apb_read_next_edge(ADDR_LOADING, data, slverr);
        if (slverr !== 1'b0 || data !== {8'd0, cfg_loading}) fail($sformatf("CFG_LOADING reads %h after core reset", data));
        if (edges_after(release_ns, apb_last_end_ns, 10.0) != APB_EDGE_AFTER_CORE_RESET)
          fail($sformatf("first APB read after core reset ended at edge %0d, expected %0d",
                         edges_after(release_ns, apb_last_end_ns, 10.0), APB_EDGE_AFTER_CORE_RESET));
        apb_expect(ADDR_ORDER_ERRORS, 32'hFFFF_FFFF, 32'd0, "ORDER_ERRORS in the read that follows a core reset");
      end
      begin
        bist_poll_done(done_ns);
        if (done_ns - release_ns < 2560.0 * period_ns)
          fail($sformatf("BIST done %0.0f ns after the core reset, sooner than a whole March C- run", done_ns - release_ns));
        bist_complete(STUCK_FLAG, 1'b0);
      end
    join
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after core reset");
    apb_expect(ADDR_FLOOR, 32'hFFFF_FFFF, {16'd0, cfg_floor}, "CFG_FLOOR after core reset");
    check_counters("after a core reset in a BIST session");
    bist_end_session(transfers, "a core reset");
  endtask

  // apb_presetn alone: the session goes on, and the registers take their reset values
  task automatic bist_apb_reset();
    logic [1:0] state;
    logic [31:0] data;
    logic slverr;
    real release_ns;
    longint unsigned transfers;
    bist_start_running();
    @(posedge tap_tck);
    #1.0;
    apb_presetn = 1'b0;
    cfg_loading = LOADING_RESET;
    cfg_floor = FLOOR_RESET;
    cfg_settle_ns = 1.0e12;
    #0.1;
    if (apb_pready !== 1'b0) fail("apb_pready high at the APB reset");
    bist_capture(1'b0, 32'd0, state);
    if (state != BIST_RUNNING) fail($sformatf("BIST %s during APB reset", bist_state_name(state)));

    transfers = srs_transfers;
    fork
      stray_beat(3, 2, 71);
    join_none
    @(negedge apb_pclk);
    #1.7;
    apb_presetn = 1'b1;
    release_ns = $realtime;
    cfg_settle_ns = release_ns + 20.0 + 128.0 * period_ns;
    fork
      begin
        apb_read_next_edge(ADDR_LOADING, data, slverr);
        if (slverr !== 1'b0 || data !== {8'd0, LOADING_RESET})
          fail($sformatf("CFG_LOADING reads %h after APB reset", data));
        if (edges_after(release_ns, apb_last_end_ns, 10.0) != APB_EDGE_AFTER_APB_RESET)
          fail($sformatf("first APB read after APB reset ended at edge %0d, expected %0d",
                         edges_after(release_ns, apb_last_end_ns, 10.0), APB_EDGE_AFTER_APB_RESET));
        apb_expect(ADDR_FLOOR, 32'hFFFF_FFFF, {16'd0, FLOOR_RESET}, "CFG_FLOOR after APB reset");
        apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after APB reset");
        apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after APB reset");
      end
      begin
        bist_capture(1'b0, 32'd0, state);
        if (state != BIST_RUNNING) fail($sformatf("BIST %s after APB reset", bist_state_name(state)));
        bist_complete(STUCK_FLAG, 1'b0);
      end
    join
    check_counters("after an APB reset in a BIST session");
    bist_end_session(transfers, "an APB reset");
  endtask

  // tap_trst_n alone: the session ends and the deal resumes with the configuration it holds; with
  // partition 0 in turn, its ready reaches the deal through one column stage each way
  task automatic bist_tap_reset();
    logic [1:0] state;
    logic [31:0] data;
    logic slverr;
    real assert_ns;
    real release_ns;
    bist_start_running();
    fork
      begin
        @(negedge tap_trst_n);
        assert_ns = $realtime;
        stray_beat(3, 2, 72);
        if (edges_after(assert_ns, last_srs_ns, period_ns) != SRS_EDGE_AFTER_TRST)
          fail($sformatf("first SRS beat after TRST taken at clk edge %0d, expected %0d",
                         edges_after(assert_ns, last_srs_ns, period_ns), SRS_EDGE_AFTER_TRST));

        // while no beat is offered, srs_ready rises every other cycle
        wait (tap_trst_n === 1'b1);
        stray_beat(3, 2, 73);
        if (edges_after(release_ns, last_srs_ns, period_ns) != SRS_EDGE_AFTER_TRST_RELEASE)
          fail($sformatf("SRS beat offered at the TRST release taken at clk edge %0d, expected %0d",
                         edges_after(release_ns, last_srs_ns, period_ns), SRS_EDGE_AFTER_TRST_RELEASE));
      end
      begin
        @(posedge tap_trst_n);
        release_ns = $realtime;
        apb_read_next_edge(ADDR_LOADING, data, slverr);
        if (slverr !== 1'b0 || data !== {8'd0, cfg_loading}) fail($sformatf("CFG_LOADING reads %h after TRST", data));
        if (edges_after(release_ns, apb_last_end_ns, 10.0) != APB_EDGE_AFTER_TRST)
          fail($sformatf("first APB read after TRST ended at edge %0d, expected %0d",
                         edges_after(release_ns, apb_last_end_ns, 10.0), APB_EDGE_AFTER_TRST));
      end
      tap_trst_to_shift(60.0);
    join

    // loading MBIST again starts from idle with zero flags
    bist_start();
    bist_capture(1'b1, 32'd0, state);
    if (state != BIST_IDLE) fail($sformatf("BIST %s at the first capture of a session after TRST", bist_state_name(state)));
    tap_load_ir(IR_BYPASS);
  endtask

  // one scratch SRAM with a stuck bit, then a session for each reset alone while the engines run
  task automatic test_bist_stuck();
    rbg_ref_t rbgs[$];
    watchdog_ns = 80000.0;
    ready_mode = READY_HIGH;
    bist_start();
    bist_complete(STUCK_FLAG);
    tap_load_ir(IR_BYPASS);

    // a written configuration, which the core reset keeps, and an order error, which it clears
    cfg_write(24'h004000, 16'h0100);
    stray_beat(3, 2, 64);
    #800.0;
    check_counters("before the reset sessions");

    bist_core_reset();
    bist_apb_reset();
    bist_tap_reset();

    // partitions 0 to 2 take these, clear of the stuck SRAM of partition 5
    for (int i = 2; i < 5; i++) rbgs.push_back(make_ref(CASE_WORKLOAD, i, next_tag()));
    stream(rbgs);
    finish_run();
  endtask

  // every SRAM with a stuck bit, so that each of the 32 fail flags must rise
  task automatic test_bist_every();
    watchdog_ns = 60000.0;
    ready_mode = READY_HIGH;
    bist_start();
    bist_complete(32'hffff_ffff);
    tap_load_ir(IR_BYPASS);
    finish_run();
  endtask

  initial begin
    int seed;
    load_cases();
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    power_on();
    case (test_name)
      "workload":    test_workload();
      "union":       test_union();
      "review":      test_review();
      "amplitude":   test_amplitude();
      "malformed":   test_malformed();
      "resets":      test_resets();
      "apb":         test_apb();
      "tap":         test_tap();
      "bist_traffic": test_bist_traffic();
      "bist_every":  test_bist_every();
      "bist_stuck":  test_bist_stuck();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    endcase
  end

endmodule
