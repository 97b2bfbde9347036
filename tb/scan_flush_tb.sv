`timescale 1ns/1ps

module scan_flush_tb;

`ifdef PRECODER
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD = 10.0;
  localparam int MARGIN = 128;
  localparam int REPORTS = 4;

  logic              clk = 1'b0;
  logic              apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // chains as traced from the netlist
  int     length [CHAINS];
  bit     inverted [CHAINS];
  bit     on_apb [CHAINS];
  string  clock_name [CHAINS];
  int     cycles;
  bit     loaded;

  int     compared [CHAINS];
  int     errors [CHAINS];
  int     unknowns [CHAINS];
  bit     done [CHAINS];

  // clocks
  // apb_pclk trails clk by a quarter period, so each chain is shifted and sampled on its own clock
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // design in shift mode
`ifdef PRECODER
  precoder dut (
    .clk(clk),
    .rst_n(1'b1),
    .srs_valid(1'b0),
    .srs_ready(),
    .srs_data('0),
    .srs_user('0),
    .srs_rbg('0),
    .srs_row('0),
    .weight_valid(),
    .weight_ready(1'b0),
    .weight_data(),
    .weight_user(),
    .weight_rbg(),
    .weight_row(),
    .apb_pclk(apb_pclk),
    .apb_presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .tap_tck(1'b0),
    .tap_trst_n(1'b0),
    .tap_tms(1'b0),
    .tap_tdi(1'b0),
    .tap_tdo(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  precoder_partition dut (
    .clk(clk),
    .rst_n(1'b1),
    .deal_valid(1'b0),
    .deal_ready(),
    .deal_data('0),
    .deal_user('0),
    .deal_rbg('0),
    .deal_row('0),
    .merge_valid(),
    .merge_ready(1'b0),
    .merge_data(),
    .merge_user(),
    .merge_rbg(),
    .merge_row(),
    .cfg_loading('0),
    .cfg_floor('0),
    .status_phase(),
    .status_idle(),
    .status_pivot_clamp(),
    .status_zero_norm(),
    .status_rbg_done(),
    .status_rbg_cycles(),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // chain table
  // each line holds a chain's number, flop count, inversion (0 or 1) and clock port
  initial begin
    string path;
    string line;
    string clock;
    int file;
    int chain;
    int flops;
    int polarity;
    int longest;
    int found;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_flush: FAIL, no chain table given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_flush: FAIL, cannot read the chain table %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    longest = 0;
    found = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %d %s", chain, flops, polarity, clock) != 4) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS || flops < 0 || clock != "clk" && clock != "apb_pclk") begin
        $fatal(1, "scan_flush: FAIL, bad line in %s: %s", path, line);
      end
      length[chain] = flops;
      inverted[chain] = polarity != 0;
      clock_name[chain] = clock;
      on_apb[chain] = clock == "apb_pclk";
      longest = flops > longest ? flops : longest;
      found++;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0) begin
        $fatal(1, "scan_flush: FAIL, chain %0d is missing from %s", k, path);
      end
    end
    cycles = longest + MARGIN;
    $display("scan_flush: %0d chains, longest %0d flops, %0d shifts", found, longest, cycles);
    loaded = 1'b1;
  end

  task automatic compare(int chain, int shift, logic actual, logic expected);
    compared[chain]++;
    if (actual !== expected) begin
      errors[chain]++;
      if ($isunknown(actual)) begin
        unknowns[chain]++;
      end
      if (errors[chain] <= REPORTS) begin
        $error("scan_flush: chain %0d, shift %0d: scan_out[%0d] is %b, expected %b (%0d flops, %s)",
               chain, shift, chain, actual, expected, length[chain], inverted[chain] ? "inverted" : "true");
      end
    end
  endtask

  // shift and compare
  // scan_in changes on the falling edge, and scan_out is read 1 ns before the next rising edge
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    bit stream [];

    initial begin
      wait (loaded);
      stream = new[cycles];
      for (int shift = 0; shift < cycles; shift++) begin
        if (on_apb[k]) begin
          @(negedge apb_pclk);
        end else begin
          @(negedge clk);
        end
        stream[shift] = 1'($urandom);
        scan_in[k] = stream[shift];
        #(PERIOD / 2 - 1.0);
        if (shift >= length[k]) begin
          compare(k, shift, scan_out[k], stream[shift - length[k]] ^ inverted[k]);
        end
      end
      done[k] = 1'b1;
    end
  end

  // summary
  initial begin
    int failed;

    wait (loaded);
    for (int k = 0; k < CHAINS; k++) begin
      wait (done[k]);
    end
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_flush: chain %0d on %s: %0d flops, %s, %0d bits compared, %0d wrong, %0d of them unknown",
               k, clock_name[k], length[k], inverted[k] ? "inverted" : "true", compared[k], errors[k], unknowns[k]);
      if (errors[k] > 0 || compared[k] < 64) begin
        $error("scan_flush: chain %0d does not repeat scan_in[%0d] behind %0d flops", k, k, length[k]);
        failed++;
      end
    end
    if (failed > 0) begin
      $display("scan_flush: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan_flush: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
