`timescale 1ns/1ps

module port_cases_tb;

  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_BEAMS    = 1;
  localparam int CASE_PADDED   = 2;
  localparam int CASES         = 3;
  localparam int MAX_RBGS      = 32;

  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h010;
  localparam logic [11:0] ADDR_ORDER_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_PADDED_RBGS  = 12'h018;
  localparam logic [11:0] ADDR_PIVOT_CLAMPS = 12'h01C;
  localparam logic [11:0] ADDR_ZERO_NORMS   = 12'h020;
  localparam logic [11:0] ADDR_RBGS_DONE    = 12'h024;
  localparam logic [11:0] ADDR_RBG_CYCLES   = 12'h028;

  localparam logic [31:0] STATUS_ORDER  = 32'h0000_0001;
  localparam logic [31:0] STATUS_PADDED = 32'h0000_0002;
  localparam logic [31:0] STATUS_LOADED = 32'h0000_0100;

  localparam logic [3:0] IR_MBIST  = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam logic [1:0] BIST_IDLE    = 2'b00;
  localparam logic [1:0] BIST_WAITING = 2'b01;
  localparam logic [1:0] BIST_RUNNING = 2'b11;
  localparam logic [1:0] BIST_DONE    = 2'b10;

  localparam real CLK_PERIOD = 1.25;
  localparam real TCK_HALF   = 20.0;
  // every tck edge sits this far after a clk edge, clear of both clk edges
  localparam real TCK_PHASE  = 0.3;

  // schedule of one RBG in an idle block
  localparam int FIRST_WEIGHT_BASE = 2872;
  localparam int SUM_PASS = 297;
  localparam int PAD_PASS = 69;

  // first srs_ready rise after a session ends
  localparam int RISE_WAITED = 5;
  localparam int RISE_RAN = 11;

  typedef struct {
    int case_id;
    int index;
    int tag;
    int serial;
    bit data_known;
  } rbg_expect_t;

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
  logic         weight_ready = 1'b1;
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

  // clocks; tck is driven by the TAP tasks
  initial begin
    #0.3;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #2.1;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // bookkeeping
  string test_name = "none";
  int errors = 0;
  bit checks_on = 1'b0;
  longint unsigned cycle = 0;
  real watchdog_ns = 100000.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("%s: FAIL at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%s: %s", test_name, message);
  endfunction

  task automatic finish_test();
    repeat (4) @(posedge clk);
    note($sformatf("ended at %0.0f ns", $realtime));
    if (errors == 0) $display("%s: PASS", test_name);
    else $display("%s: FAIL, %0d errors", test_name, errors);
    $finish;
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #1.0;
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog: the test did not end within %0.0f ns", watchdog_ns));
    finish_test();
  end

  // clk edges after from_ns, up to and including the edge at at_ns
  function automatic int edges_after(real from_ns, real at_ns);
    return int'($ceil((at_ns - from_ns) / CLK_PERIOD - 0.001));
  endfunction

  // vectors and the model's weights, case c RBG i beat b at line (c * MAX_RBGS + i) * 64 + b
  logic [191:0] case_inputs  [0:CASES*MAX_RBGS*64-1];
  logic [255:0] case_outputs [0:CASES*MAX_RBGS*64-1];
  logic [87:0]  case_metas   [0:CASES*MAX_RBGS-1];

  function automatic string case_name(int case_id);
    case (case_id)
      CASE_WORKLOAD: return "workload";
      CASE_BEAMS:    return "beams";
      default:       return "padded";
    endcase
  endfunction

  function automatic logic [191:0] case_in(int case_id, int index, int beat);
    return case_inputs[(case_id * MAX_RBGS + index) * 64 + beat];
  endfunction

  function automatic logic [255:0] case_out(int case_id, int index, int beat);
    return case_outputs[(case_id * MAX_RBGS + index) * 64 + beat];
  endfunction

  function automatic logic [87:0] case_meta(int case_id, int index);
    return case_metas[case_id * MAX_RBGS + index];
  endfunction

  task automatic load_cases();
    foreach (case_metas[i]) case_metas[i] = 'x;
    foreach (case_inputs[i]) case_inputs[i] = 'x;
    for (int c = 0; c < CASES; c++) begin
      string base;
      base = {"tests/cases/", case_name(c)};
      $readmemh({base, ".in.hex"}, case_inputs, c * MAX_RBGS * 64);
      $readmemh({base, ".out.hex"}, case_outputs, c * MAX_RBGS * 64);
      $readmemh({base, ".meta.hex"}, case_metas, c * MAX_RBGS);
    end
    // the RBGs that the tests send
    for (int i = 0; i < 11; i++)
      if ($isunknown(case_meta(CASE_BEAMS, i)) || $isunknown(case_out(CASE_BEAMS, i, 63)))
        fail($sformatf("no vectors for beams RBG %0d", i));
    for (int i = 0; i < 16; i++)
      if ($isunknown(case_meta(CASE_WORKLOAD, i)) || $isunknown(case_out(CASE_WORKLOAD, i, 63)))
        fail($sformatf("no vectors for workload RBG %0d", i));
    if ($isunknown(case_meta(CASE_PADDED, 0)) || $isunknown(case_out(CASE_PADDED, 0, 63)))
      fail("no vectors for padded RBG 0");
    for (int b = 20; b < 64; b++)
      if (case_in(CASE_PADDED, 0, b) !== '0) fail("padded RBG 0 is not zero from beat 20 on");
    for (int c = 0; c < CASES; c++)
      for (int i = 0; i < 16; i++)
        if (!$isunknown(case_meta(c, i)) && (case_meta(c, i)[63:40] !== 24'h000100 || case_meta(c, i)[39:24] !== 16'h0010))
          fail($sformatf("%s RBG %0d is not solved with the reset configuration", case_name(c), i));
  endtask

  // first weight beat after the last SRS beat, from the RBG's meta line
  function automatic int first_weight_edge(int case_id, int index);
    logic [87:0] meta;
    int beams;
    int union_size;
    int passes;
    meta = case_meta(case_id, index);
    beams = int'(meta[23:16]);
    union_size = int'(meta[79:72]);
    passes = (union_size < 8) ? SUM_PASS + PAD_PASS * (8 - union_size) : 0;
    return FIRST_WEIGHT_BASE + 109 * beams + 35 * (beams % 2) + passes + int'(meta[87:80]);
  endfunction

  // port monitor
  rbg_expect_t expect_q[$];
  int expect_beat = 0;
  int serials = 0;
  int rbgs_left = 0;
  int rbg_data_errors = 0;
  longint unsigned srs_transfers = 0;
  longint unsigned last_srs_cycle = 0;
  real last_srs_ns = 0.0;
  bit srs_seen = 1'b0;
  longint unsigned weight_transfers = 0;
  longint unsigned last_weight_cycle = 0;
  bit weight_seen = 1'b0;
  longint unsigned first_weight_of [int];
  longint unsigned last_weight_of [int];
  real last_weight_ns_of [int];
  longint unsigned last_srs_of [int];

  function automatic void check_weight_beat();
    rbg_expect_t head;
    int user;
    int row;
    if (expect_q.size() == 0) begin
      fail($sformatf("weight beat (user %0d, row %0d, rbg %0d) with no RBG outstanding",
                     weight_user, weight_row, weight_rbg));
      return;
    end
    head = expect_q[0];
    user = expect_beat / 8;
    row = expect_beat % 8;
    if (expect_beat == 0) first_weight_of[head.serial] = cycle;
    if (weight_user !== 3'(user) || weight_row !== 3'(row) || weight_rbg !== 8'(head.tag)) begin
      fail($sformatf("weight beat tags (user %0d, row %0d, rbg %0d), expected (%0d, %0d, %0d)",
                     weight_user, weight_row, weight_rbg, user, row, head.tag));
    end else if (head.data_known && weight_data !== case_out(head.case_id, head.index, expect_beat)) begin
      if (rbg_data_errors == 0)
        fail($sformatf("weights of %s RBG %0d (rbg %0d) user %0d row %0d: got %h expected %h",
                       case_name(head.case_id), head.index, head.tag, user, row, weight_data,
                       case_out(head.case_id, head.index, expect_beat)));
      rbg_data_errors++;
    end
    expect_beat++;
    if (expect_beat == 64) begin
      if (rbg_data_errors > 1)
        fail($sformatf("%0d of the 64 weight beats of %s RBG %0d (rbg %0d) differ from the model's",
                       rbg_data_errors, case_name(head.case_id), head.index, head.tag));
      rbg_data_errors = 0;
      last_weight_of[head.serial] = cycle;
      last_weight_ns_of[head.serial] = $realtime;
      void'(expect_q.pop_front());
      expect_beat = 0;
      rbgs_left++;
    end
  endfunction

  always @(posedge clk) begin
    if (checks_on && rst_n === 1'b1) begin
      if ($isunknown(srs_ready)) fail("srs_ready unknown");
      if ($isunknown(weight_valid)) fail("weight_valid unknown");
      if (srs_valid === 1'b1 && srs_ready === 1'b1) begin
        if (srs_seen && cycle - last_srs_cycle < 4)
          fail($sformatf("SRS beats %0d cycles apart", cycle - last_srs_cycle));
        srs_seen = 1'b1;
        srs_transfers++;
        last_srs_cycle = cycle;
        last_srs_ns = $realtime;
      end
      if (weight_valid === 1'b1 && weight_ready === 1'b1) begin
        if (weight_seen && cycle - last_weight_cycle < 4)
          fail($sformatf("weight beats %0d cycles apart", cycle - last_weight_cycle));
        weight_seen = 1'b1;
        weight_transfers++;
        last_weight_cycle = cycle;
        check_weight_beat();
      end
    end
  end

  // apb master
  bit apb_lock = 1'b0;
  real apb_start_ns = 0.0;
  real apb_end_ns = 0.0;
  event apb_completed;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waits;
    while (apb_lock) @(negedge apb_pclk);
    apb_lock = 1'b1;
    @(negedge apb_pclk);
    apb_start_ns = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'd0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_end_ns = $realtime;
    -> apb_completed;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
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

  // STATUS flags order_error and padded, with ORDER_ERRORS and PADDED_RBGS
  task automatic check_counts(input int order_errors, input int padded, input string when);
    bit ok;
    check_counts_ok(order_errors, padded, when, ok);
  endtask

  task automatic check_counts_ok(input int order_errors, input int padded, input string when, output bit ok);
    logic [31:0] status;
    logic [31:0] order_read;
    logic [31:0] padded_read;
    logic [31:0] status_expected;
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_ORDER_ERRORS, order_read);
    apb_read(ADDR_PADDED_RBGS, padded_read);
    status_expected = STATUS_LOADED | (order_errors > 0 ? STATUS_ORDER : 32'd0) | (padded > 0 ? STATUS_PADDED : 32'd0);
    ok = (status & 32'hFFFF_FFF3) === status_expected && order_read === 32'(order_errors) && padded_read === 32'(padded);
    if (!ok)
      fail($sformatf("%s: STATUS %h, ORDER_ERRORS %0d, PADDED_RBGS %0d; expected order_error %0d, padded %0d, cfg_loaded 1, ORDER_ERRORS %0d, PADDED_RBGS %0d",
                     when, status, order_read, padded_read, order_errors > 0, padded > 0, order_errors, padded));
  endtask

  task automatic clear_counts();
    apb_write(ADDR_CTRL, 32'h0000_0001);
    #500.0;
  endtask

  // tap master
  // tck idles low; every edge is placed TCK_PHASE after a clk edge, and TMS and TDI change
  // at the start of the low half
  real tck_fall_ns = 0.0;
  real update_ir_ns = 0.0;

  task automatic tap_align();
    @(posedge clk);
    #(TCK_PHASE);
  endtask

  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #(TCK_HALF);
    tap_tck = 1'b0;
    tck_fall_ns = $realtime;
  endtask

  // from Run-Test/Idle into Update-IR with the code shifted in; tck stops low there
  task automatic tap_shift_ir(input logic [3:0] ir);
    logic tdo;
    logic [3:0] captured;
    tap_align();
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, ir[i], tdo);
      captured[i] = tdo;
    end
    tap_clock(1'b1, 1'b0, tdo);
    tap_tms = 1'b0;
    if (captured !== 4'b0001) fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  // the rising edge that leaves Update-IR, at at_ns
  task automatic tap_leave_update(input real at_ns);
    if (at_ns < $realtime || at_ns < tck_fall_ns + TCK_HALF - 0.01)
      fail($sformatf("bench: Update-IR edge at %0.3f ns cannot be placed", at_ns));
    if (at_ns > $realtime) #(at_ns - $realtime);
    tap_tms = 1'b0;
    tap_tck = 1'b1;
    update_ir_ns = $realtime;
    #(TCK_HALF);
    tap_tck = 1'b0;
    tck_fall_ns = $realtime;
  endtask

  task automatic tap_load_ir(input logic [3:0] ir);
    tap_shift_ir(ir);
    #(TCK_HALF);
    tap_leave_update($realtime);
  endtask

  // a DR scan of the BIST status, its low bits only unless full
  task automatic bist_capture(input bit full, output logic [1:0] state, output logic [31:0] flags);
    logic tdo;
    logic [33:0] shifted;
    int length;
    length = full ? 34 : 2;
    shifted = '0;
    tap_align();
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, 1'b0, tdo);
      shifted[i] = tdo;
    end
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    state = shifted[1:0];
    flags = shifted[33:2];
    if ($isunknown(state)) fail("BIST state unknown");
  endtask

  function automatic string bist_name(logic [1:0] state);
    case (state)
      BIST_IDLE:    return "idle";
      BIST_WAITING: return "waiting";
      BIST_RUNNING: return "running";
      default:      return "done";
    endcase
  endfunction

  // srs source
  // inputs change on the falling edge of clk, away from the edge that samples them
  task automatic srs_drive(input logic [191:0] data, input int user, input int row, input int tag);
    srs_valid = 1'b1;
    srs_data = data;
    srs_user = 3'(user);
    srs_row = 3'(row);
    srs_rbg = 8'(tag);
  endtask

  task automatic srs_wait_taken(input int limit, output bit taken);
    taken = 1'b0;
    for (int i = 0; i < limit && !taken; i++) begin
      @(posedge clk);
      if (srs_ready === 1'b1 && rst_n === 1'b1) taken = 1'b1;
    end
  endtask

  function automatic int open_expect(int case_id, int index, int tag, bit data_known);
    rbg_expect_t entry;
    entry.case_id = case_id;
    entry.index = index;
    entry.tag = tag;
    entry.serial = serials;
    entry.data_known = data_known;
    expect_q.push_back(entry);
    serials++;
    return entry.serial;
  endfunction

  // beats first to last of an RBG, each offered until taken or for limit edges; the opening
  // beat enters the RBG into the expected weights
  task automatic send_beats(input int case_id, input int index, input int tag, input int first, input int last,
                            input int limit, output int sent, output int serial);
    bit taken;
    sent = 0;
    serial = -1;
    for (int b = first; b <= last; b++) begin
      @(negedge clk);
      srs_drive(case_in(case_id, index, b), b / 8, b % 8, tag);
      srs_wait_taken(limit, taken);
      if (!taken) break;
      sent++;
      if (b == 0) serial = open_expect(case_id, index, tag, 1'b1);
    end
    @(negedge clk);
    srs_valid = 1'b0;
  endtask

  // a beat out of order while no RBG is open
  task automatic stray_beat(input int limit, output bit taken);
    @(negedge clk);
    srs_drive({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()}, 3, 2, 200);
    srs_wait_taken(limit, taken);
    @(negedge clk);
    srs_valid = 1'b0;
  endtask

  task automatic wait_drained(input real limit_ns, input string what);
    real start;
    start = $realtime;
    while (expect_q.size() > 0 && $realtime - start < limit_ns) @(posedge clk);
    if (expect_q.size() > 0)
      fail($sformatf("%s: %0d RBGs still outstanding after %0.0f ns", what, expect_q.size(), limit_ns));
  endtask

  task automatic wait_configured();
    int edges;
    edges = 0;
    while (srs_ready !== 1'b1 && edges < 4000) begin
      @(posedge clk);
      edges++;
    end
    if (srs_ready !== 1'b1) fail("srs_ready did not rise after the core reset");
  endtask

  // power-on: all three resets, then Run-Test/Idle and the configuration
  task automatic power_on();
    logic tdo;
    #0.1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    tap_trst_n = 1'b0;
    #200.0;
    tap_trst_n = 1'b1;
    @(negedge apb_pclk);
    #1.3;
    apb_presetn = 1'b1;
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    checks_on = 1'b1;
    tap_align();
    tap_clock(1'b0, 1'b0, tdo);
    wait_configured();
  endtask

  // cases

  // an opening beat taken around the edge at which an MBIST request crosses into the core
  int open_placed [int];

  task automatic open_beat_case(input int offset, input int index, input int tag);
    logic [1:0] state;
    logic [31:0] flags;
    real edge_ns;
    real update_ns;
    bit taken;
    bit tap_done;
    bit running_early;
    bit seen_run;
    int serial;
    int polls;
    int rest;
    int early_beats;
    int early_weights;
    longint unsigned transfers;
    longint unsigned weights;
    real opened_ns;
    string outcome;

    clear_counts();
    tap_shift_ir(IR_MBIST);
    #(TCK_HALF);

    // srs_ready pulses every other edge while the block is idle, so the beat lands on a known edge
    @(negedge clk);
    while (srs_ready !== 1'b1) @(negedge clk);
    edge_ns = $realtime + CLK_PERIOD / 2.0 + 16.0 * CLK_PERIOD;
    update_ns = edge_ns - offset * CLK_PERIOD + TCK_PHASE;
    transfers = srs_transfers;
    weights = weight_transfers;
    taken = 1'b0;
    running_early = 1'b0;
    early_beats = 0;
    early_weights = 0;
    rest = 0;

    tap_done = 1'b0;
    fork
      begin
        tap_leave_update(update_ns);
        tap_done = 1'b1;
      end
    join_none
    repeat (16) @(negedge clk);
    srs_drive(case_in(CASE_WORKLOAD, index, 0), 0, 0, tag);
    @(posedge clk);
    taken = srs_ready === 1'b1;
    open_placed[offset] = taken;

    // the beat stays offered until taken, then the rest of the RBG follows
    opened_ns = taken ? $realtime : 0.0;
    fork
      begin
        bit more;
        more = taken;
        if (!more) begin
          srs_wait_taken(200000, more);
          opened_ns = $realtime;
        end
        if (more) begin
          serial = open_expect(CASE_WORKLOAD, index, tag, 1'b1);
          send_beats(CASE_WORKLOAD, index, tag, 1, 63, 200000, rest, serial);
        end else begin
          @(negedge clk);
          srs_valid = 1'b0;
        end
      end
    join_none
    wait (tap_done);

    // the session: every beat of an RBG opened before it runs must be in, and its weights out
    polls = 0;
    seen_run = 1'b0;
    state = BIST_IDLE;
    while (state != BIST_DONE && polls < 120) begin
      bist_capture(1'b0, state, flags);
      polls++;
      if ((state == BIST_RUNNING || state == BIST_DONE) && !seen_run) begin
        seen_run = 1'b1;
        early_beats = int'(srs_transfers - transfers);
        early_weights = int'(weight_transfers - weights);
        if (early_beats > 0 && (early_beats < 64 || early_weights < 64)) begin
          running_early = 1'b1;
          fail($sformatf("offset %0d: BIST %s with %0d of the RBG's 64 SRS beats taken and %0d weight beats out",
                         offset, bist_name(state), early_beats, early_weights));
        end
      end
    end
    if (state != BIST_DONE) fail($sformatf("offset %0d: BIST did not reach done", offset));
    bist_capture(1'b1, state, flags);
    if (state != BIST_DONE || flags !== 32'd0)
      fail($sformatf("offset %0d: BIST status reads %s with fail flags %h, expected done and 0",
                     offset, bist_name(state), flags));
    tap_load_ir(IR_BYPASS);
    if (srs_transfers == transfers) begin
      // the opening beat waited through the whole session
      repeat (40) @(posedge clk);
      if (srs_transfers == transfers)
        fail($sformatf("offset %0d: opening beat not taken after the session", offset));
      else if (edges_after(update_ir_ns, opened_ns) != RISE_WAITED)
        fail($sformatf("offset %0d: opening beat taken at clk edge %0d after Update-IR of BYPASS, expected %0d",
                       offset, edges_after(update_ir_ns, opened_ns), RISE_WAITED));
    end
    wait_drained(30000.0, $sformatf("offset %0d", offset));
    #800.0;
    check_counts(0, 0, $sformatf("offset %0d after the session", offset));

    if (!taken) outcome = "opening beat waited for the session";
    else if (running_early) outcome = $sformatf("opening beat taken, BIST ran with %0d beats in", early_beats);
    else outcome = "opening beat taken, RBG in before BIST ran";
    note($sformatf("offset %0d: %s", offset, outcome));
  endtask

  task automatic test_bist_open_beat();
    int offsets[$];
    watchdog_ns = 400000.0;
    // clk edges from the edge that leaves Update-IR to the one that takes the opening beat
    offsets = '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7};
    tap_load_ir(IR_BYPASS);
    foreach (offsets[i]) open_beat_case(offsets[i], i % 16, 10 + i);
    for (int offset = 1; offset <= 2; offset++)
      if (!open_placed[offset]) fail($sformatf("bench: opening beat not taken at offset %0d, where no request can have crossed", offset));
  endtask

  // the first RBG after a session that another instruction ends around the time the engines start
  task automatic test_bist_end_schedule();
    int rise [int];
    int column [int];
    int measured [int];
    int measured_index [int];
    int sent;
    int serial;
    int previous;
    string pattern;
    bit ran;
    watchdog_ns = 900000.0;
    tap_load_ir(IR_BYPASS);

    send_beats(CASE_BEAMS, 0, 0, 0, 63, 4000, sent, previous);
    last_srs_of[previous] = last_srs_cycle;
    measured[-1] = previous;
    measured_index[-1] = 0;

    for (int offset = 0; offset <= 60; offset++) begin
      real update_ns;
      real take_ns;
      int index;
      int partition;
      bit taken;

      // the session waits for the RBG in flight, and BYPASS waits in Update-IR
      tap_load_ir(IR_MBIST);
      tap_shift_ir(IR_BYPASS);
      wait (rbgs_left > previous);
      update_ns = last_weight_ns_of[previous] + offset * CLK_PERIOD + TCK_PHASE;
      index = (offset + 3) % 11;
      partition = serials % 8;
      column[offset] = partition / 2;
      taken = 1'b0;
      fork
        tap_leave_update(update_ns);
        begin
          @(negedge clk);
          srs_drive(case_in(CASE_BEAMS, index, 0), 0, 0, 1 + offset);
          srs_wait_taken(4000, taken);
          take_ns = $realtime;
          if (taken) begin
            serial = open_expect(CASE_BEAMS, index, 1 + offset, 1'b1);
            send_beats(CASE_BEAMS, index, 1 + offset, 1, 63, 4000, sent, serial);
            serial = serials - 1;
            last_srs_of[serial] = last_srs_cycle;
          end else begin
            @(negedge clk);
            srs_valid = 1'b0;
          end
        end
      join
      if (!taken) begin
        fail($sformatf("offset %0d: opening beat not taken after the session", offset));
        break;
      end
      rise[offset] = edges_after(update_ns, take_ns);
      if (rise[offset] != RISE_WAITED && rise[offset] != RISE_RAN + 2 * column[offset])
        fail($sformatf("offset %0d: srs_ready rose at clk edge %0d after Update-IR, expected %0d or %0d (column %0d)",
                       offset, rise[offset], RISE_WAITED, RISE_RAN + 2 * column[offset], column[offset]));
      measured[offset] = serials - 1;
      measured_index[offset] = index;
      previous = serials - 1;
    end
    wait_drained(20000.0, "the last RBG");

    // a session that ran its engines gives the later rise, and every later end does too
    pattern = "";
    ran = 1'b0;
    for (int offset = 0; offset <= 60; offset++) begin
      if (!rise.exists(offset)) break;
      if (rise[offset] == RISE_RAN + 2 * column[offset]) begin
        ran = 1'b1;
        pattern = {pattern, "R"};
      end else if (rise[offset] == RISE_WAITED) begin
        if (ran) fail($sformatf("offset %0d: srs_ready rose at edge %0d as for a session that waited, though a smaller offset gave %0d + 2c",
                                offset, rise[offset], RISE_RAN));
        pattern = {pattern, "W"};
      end else begin
        pattern = {pattern, "x"};
      end
    end
    note($sformatf("first srs_ready rise by offset 0 to 60 (W edge %0d, R edge %0d + 2c, x neither): %s",
                   RISE_WAITED, RISE_RAN, pattern));

    for (int offset = -1; offset <= 60; offset++) begin
      int serial_check;
      int expected;
      int got;
      if (!measured.exists(offset)) break;
      serial_check = measured[offset];
      if (!first_weight_of.exists(serial_check) || !last_srs_of.exists(serial_check)) begin
        fail($sformatf("offset %0d: no weights of the RBG", offset));
        continue;
      end
      expected = first_weight_edge(CASE_BEAMS, measured_index[offset]);
      got = int'(first_weight_of[serial_check] - last_srs_of[serial_check]);
      if (got != expected)
        fail($sformatf("offset %0d: beams RBG %0d on partition %0d: first weight beat at edge %0d after its last SRS beat, expected %0d",
                       offset, measured_index[offset], serial_check % 8, got, expected));
      if (int'(last_weight_of[serial_check] - first_weight_of[serial_check]) != 252)
        fail($sformatf("offset %0d: last weight beat %0d edges after the first, expected 252", offset,
                       last_weight_of[serial_check] - first_weight_of[serial_check]));
    end
    #800.0;
    check_counts(0, 0, "after the sweep");
  endtask

  // a beat that reaches an RBG just as the BIST timeout would pad it
  task automatic timeout_case(input int beats, input int edge_offset, input int tag, output string outcome);
    int sent;
    int rest;
    int serial;
    int taken_offset;
    bit taken;
    bit counted;
    longint unsigned last_cycle;
    real update_ns;

    clear_counts();
    send_beats(CASE_PADDED, 0, tag, 0, beats - 1, 4000, sent, serial);
    if (sent != beats) begin
      fail($sformatf("k %0d: only %0d beats of the RBG taken", beats, sent));
      outcome = "not sent";
      return;
    end
    last_cycle = last_srs_cycle;
    tap_load_ir(IR_MBIST);
    tap_shift_ir(IR_BYPASS);
    if (cycle >= last_cycle + edge_offset)
      fail($sformatf("bench: k %0d, the TAP was not ready before edge %0d", beats, edge_offset));
    while (cycle < last_cycle + edge_offset) @(negedge clk);
    srs_drive(case_in(CASE_PADDED, 0, beats), beats / 8, beats % 8, tag);
    taken = 1'b0;
    while (!taken && cycle < last_cycle + 1100) begin
      @(posedge clk);
      if (srs_ready === 1'b1) taken = 1'b1;
    end
    @(negedge clk);
    srs_valid = 1'b0;
    taken_offset = int'(last_srs_cycle - last_cycle);

    // the session ends while it waits, and the rest of the RBG follows
    while (cycle < last_cycle + 1200) @(posedge clk);
    update_ns = $realtime + TCK_PHASE;
    tap_leave_update(update_ns);
    if (taken) begin
      send_beats(CASE_PADDED, 0, tag, beats + 1, 63, 4000, rest, serial);
      outcome = $sformatf("%0d:joined", taken_offset);
    end else begin
      // padded as the source went silent; the model's weights hold only where the source's own beats are zero
      if (expect_q.size() > 0) expect_q[expect_q.size() - 1].data_known = beats >= 20;
      outcome = "waited";
    end
    wait_drained(20000.0, $sformatf("k %0d, beat offered at edge %0d", beats, edge_offset));
    #800.0;
    check_counts_ok(0, taken ? 0 : 1, taken ? $sformatf("k %0d, beat taken at edge %0d after the last one", beats, taken_offset)
                                            : $sformatf("k %0d, beat offered at edge %0d and not taken", beats, edge_offset), counted);
    if (taken && !counted) outcome = $sformatf("%0d:dropped", taken_offset);
  endtask

  task automatic test_bist_timeout_beat();
    int counts[$];
    int edges[$];
    watchdog_ns = 1500000.0;
    counts = '{1, 2, 13, 20, 47, 62};
    // srs_ready pulses on even edges after the last beat, so an odd edge is taken one later
    edges = '{1008, 1010, 1012, 1014, 1016, 1018, 1020, 1022, 1024, 1025, 1026, 1027, 1028, 1030};
    tap_load_ir(IR_BYPASS);
    foreach (counts[i]) begin
      string line;
      line = "";
      foreach (edges[e]) begin
        string outcome;
        timeout_case(counts[i], edges[e], 20 + 16 * i + e, outcome);
        line = {line, " ", $sformatf("%0d", edges[e]), "->", outcome};
      end
      note($sformatf("k %0d:%s", counts[i], line));
    end
  endtask

  // a clear written just before an APB reset
  task automatic test_clear_apb_reset();
    real delays[$];
    int holds[$];
    logic [11:0] addrs[$];
    string names[$];
    watchdog_ns = 400000.0;
    delays = '{0.5, 3.0, 7.0, 12.0, 18.0, 25.0, 32.0, 40.0, 47.0, 54.0, 60.0};
    holds = '{1, 2, 5, 13, 40};
    addrs = '{ADDR_STATUS, ADDR_ORDER_ERRORS, ADDR_PADDED_RBGS, ADDR_PIVOT_CLAMPS, ADDR_ZERO_NORMS, ADDR_RBGS_DONE, ADDR_RBG_CYCLES};
    names = '{"STATUS", "ORDER_ERRORS", "PADDED_RBGS", "PIVOT_CLAMPS", "ZERO_NORMS", "RBGS_DONE", "RBG_CYCLES_MAX"};
    foreach (holds[h]) begin
      string line;
      line = "";
      foreach (delays[d]) begin
        logic [31:0] data;
        logic slverr;
        real write_ns;
        real release_ns;
        real end_ns;
        bit taken;
        bit renewed;
        bit stale [int];
        string where;
        where = $sformatf("reset %0.1f ns after the write, held %0d cycles", delays[d], holds[h]);

        // three order errors on a cleared block
        apb_write(ADDR_CTRL, 32'h0000_0001);
        #800.0;
        for (int i = 0; i < 3; i++) begin
          stray_beat(2000, taken);
          if (!taken) fail("bench: stray beat not taken");
        end
        #800.0;
        check_counts(3, 0, {where, ", before the write"});

        fork
          apb_access(1'b1, ADDR_CTRL, 32'h0000_0001, data, slverr);
          begin
            @(apb_completed);
            #(delays[d]);
            apb_presetn = 1'b0;
          end
        join
        write_ns = apb_end_ns;
        if (slverr !== 1'b0) fail({where, ": CTRL write completed with pslverr"});
        repeat (holds[h]) @(posedge apb_pclk);
        @(negedge apb_pclk);
        #1.7;
        apb_presetn = 1'b1;
        release_ns = $realtime;

        // every copy read from 800 ns after the write on holds the cleared state, and cfg_loaded
        // reads 0 only until the copies are renewed after the APB reset
        end_ns = (write_ns + 1600.0 > release_ns + 800.0) ? write_ns + 1600.0 : release_ns + 800.0;
        renewed = 1'b0;
        while ($realtime < end_ns) begin
          foreach (addrs[a]) begin
            logic [31:0] mask;
            apb_read(addrs[a], data);
            mask = (addrs[a] == ADDR_STATUS) ? ~STATUS_LOADED : 32'hFFFF_FFFF;
            if (apb_start_ns >= write_ns + 800.0) begin
              if (apb_start_ns >= release_ns + 400.0) renewed = 1'b1;
              if ((data & mask) !== 32'd0 && !stale.exists(a)) begin
                stale[a] = 1'b1;
                fail($sformatf("%s: %s reads %h %0.0f ns after the write", where, names[a], data, apb_start_ns - write_ns));
              end
            end
          end
        end
        if (!renewed) fail($sformatf("bench: %s, no read after the copies were renewed", where));
        line = {line, $sformatf(" %0.1f:%s", delays[d], stale.size() == 0 ? "cleared" : "kept")};
      end
      note($sformatf("reset held %0d cycles, by its delay in ns after the write:%s", holds[h], line));
    end
  endtask

  // core resets across the configuration and status handshake
  // the reads must see zero or a count the core held, and the APB copies must not load while the
  // link reset is asserted, which only the design's own registers show (see the end of the file)
  bit probe_built;
  logic probe_link_rst_n;
  logic [144:0] probe_shadows;
  bit probe_on = 1'b0;
  int probe_loads = 0;
  int probe_edges = 0;

  longint unsigned epoch_base = 0;
  longint unsigned previous_epoch = 0;
  real reset_assert_ns = -1.0e9;
  bit readers_on = 1'b0;
  int reads_checked = 0;

  always @(negedge rst_n) begin
    if (checks_on) begin
      previous_epoch = srs_transfers - epoch_base;
      epoch_base = srs_transfers;
      reset_assert_ns = $realtime;
    end
  end

  // the snapshot stays readable for 400 ns into a core reset, and one read takes 30 ns
  task automatic snapshot_reader();
    logic [31:0] data;
    longint unsigned held;
    while (readers_on) begin
      apb_read(ADDR_ORDER_ERRORS, data);
      held = srs_transfers - epoch_base;
      if (apb_start_ns < reset_assert_ns + 430.0 && previous_epoch > held) held = previous_epoch;
      if (data > held)
        fail($sformatf("ORDER_ERRORS reads %0d, more than the core has counted (%0d) since %0.0f ns",
                       data, held, reset_assert_ns));
      apb_read(ADDR_STATUS, data);
      if (data !== 32'd0 && data !== STATUS_LOADED && data !== (STATUS_LOADED | STATUS_ORDER))
        fail($sformatf("STATUS reads %h, a value the core never held", data));
      reads_checked += 2;
    end
  endtask

  task automatic test_snapshot_core_reset();
    int resets;
    int near_edge;
    watchdog_ns = 900000.0;
    if (!probe_built) fail("bench: built without the design probe of the APB copies");
    resets = 480;
    near_edge = 0;
    readers_on = 1'b1;
    probe_on = 1'b1;
    fork
      snapshot_reader();
      // order errors every fourth cycle, so each handshake carries a new count
      begin
        @(negedge clk);
        srs_drive('0, 3, 2, 201);
      end
    join_none
    for (int i = 0; i < resets; i++) begin
      real phase;
      #(700.0 + 0.25 * i);
      rst_n = 1'b0;
      phase = $realtime - 7.1 - 10.0 * $floor(($realtime - 7.1) / 10.0);
      if (phase > 10.0 - 1.175) near_edge++;
      if (i % 40 == 39) #450.0;
      else #40.0;
      @(negedge apb_pclk);
      #1.7;
      rst_n = 1'b1;
    end
    #700.0;
    readers_on = 1'b0;
    probe_on = 1'b0;
    srs_valid = 1'b0;
    #100.0;
    note($sformatf("%0d core resets, %0d of them asserted in the 1.175 ns before an apb_pclk edge, which then comes ahead of the clk edge that clears the snapshot; %0d reads checked; %0d apb_pclk edges in link reset, %0d with the copies loaded",
                   resets, near_edge, reads_checked, probe_edges, probe_loads));
  endtask

  initial begin
    int seed;
    load_cases();
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    power_on();
    case (test_name)
      "bist_open_beat":      test_bist_open_beat();
      "bist_end_schedule":   test_bist_end_schedule();
      "bist_timeout_beat":   test_bist_timeout_beat();
      "clear_apb_reset":     test_clear_apb_reset();
      "snapshot_core_reset": test_snapshot_core_reset();
      default:               fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // a copy that loads at an apb_pclk edge in link reset takes a snapshot that the core may be
  // clearing in the same instant; a copy may keep its value or clear there, and nothing else
  always @(posedge apb_pclk) begin
    logic [144:0] copies;
    if (probe_on && probe_link_rst_n === 1'b0) begin
      copies = probe_shadows;
      probe_edges++;
      @(negedge apb_pclk);
      if (probe_shadows !== copies && probe_shadows !== '0) begin
        probe_loads++;
        fail($sformatf("APB copies loaded at the apb_pclk edge %0.3f ns after a core reset, in link reset: STATUS %h, ORDER_ERRORS %0d",
                       $realtime - 5.0 - reset_assert_ns, probe_shadows[144:136], probe_shadows[135:120]));
      end
    end
  end

  // the only names inside the design, the APB block's link reset and its copies of the snapshot
`ifdef PORT_CASES_PROBE
  assign probe_built = 1'b1;
  assign probe_link_rst_n = dut.u_apb_regs.link_rst_n;
  assign probe_shadows = {dut.u_apb_regs.shadow_status, dut.u_apb_regs.shadow_order_errors,
                          dut.u_apb_regs.shadow_padded_rbgs, dut.u_apb_regs.shadow_pivot_clamps,
                          dut.u_apb_regs.shadow_zero_norms, dut.u_apb_regs.shadow_rbgs_done,
                          dut.u_apb_regs.shadow_rbg_cycles_max, dut.u_apb_regs.shadow_phase};
`else
  assign probe_built = 1'b0;
  assign probe_link_rst_n = 1'b1;
  assign probe_shadows = '0;
`endif

endmodule
