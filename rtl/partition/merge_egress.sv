module merge_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [7:0]   start_rbg,
  input  logic [15:0]  start_cycles,
  input  logic         merge_ready,
  output logic         busy,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [63:0]  ram_wdata,
  input  logic [63:0]  ram_rdata,
  output logic         merge_valid,
  output logic [255:0] merge_data,
  output logic [2:0]   merge_user,
  output logic [7:0]   merge_rbg,
  output logic [2:0]   merge_row,
  output logic         status_rbg_done,
  output logic [15:0]  status_rbg_cycles
);

  logic [7:0]  credits;
  logic        issue;
  logic        reading;
  logic [6:0]  issued;
  logic [5:0]  beat;
  logic [1:0]  step;
  logic [7:0]  rbg;
  logic [15:0] cycles;
  logic        port_last;
  logic        data_valid;
  logic [7:0]  data_tag;
  logic        data_last;
  logic        unit_clock_enable;

  // a beat is issued once its four reads can follow each other
  assign issue = busy && issued != 7'd64 && credits != 8'd0 && (!reading || step == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + 8'(merge_ready) - 8'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
      ram_ce <= 1'b0;
    end else begin
      ram_ce <= reading;
      if (start) begin
        busy <= 1'b1;
      end
      if (issue) begin
        reading <= 1'b1;
      end else if (reading && step == 2'd3) begin
        reading <= 1'b0;
      end
      if (status_rbg_done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat <= '0;
      step <= '0;
      issued <= '0;
      rbg <= start_rbg;
    end else begin
      if (issue) begin
        issued <= issued + 7'd1;
      end
      if (reading) begin
        step <= step + 2'd1;
      end
      if (reading && step == 2'd3) begin
        beat <= beat + 6'd1;
      end
    end
  end

  // the beat registers load only while a beat is in flight, and synthesis turns that enable into
  // their clock gate; credits, busy and the cycle count stay on the free clock
  assign unit_clock_enable = reading || ram_ce || data_valid;

  always_ff @(posedge clk) begin
    if (unit_clock_enable) begin
      ram_addr <= {beat, step};
      port_last <= beat == 6'd63 && step == 2'd3;
    end
  end

  assign ram_we = 1'b0;
  assign ram_wdata = '0;

  // cycles of the RBG, saturating
  always_ff @(posedge clk) begin
    if (start) begin
      cycles <= start_cycles;
    end else if (cycles != 16'hffff) begin
      cycles <= cycles + 16'd1;
    end
  end

  // read data goes straight into the output word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      merge_valid <= 1'b0;
      status_rbg_done <= 1'b0;
      status_rbg_cycles <= 16'd0;
    end else begin
      data_valid <= ram_ce;
      merge_valid <= data_valid && data_tag[1:0] == 2'd3;
      status_rbg_done <= data_valid && data_last;
      if (data_valid && data_last) begin
        status_rbg_cycles <= cycles;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_clock_enable) begin
      data_tag <= ram_addr;
      data_last <= port_last;
    end
    // constant slices: a variable-base part-select write is read wrongly by some tools
    for (int w = 0; w < 4; w++) begin
      if (data_valid && data_tag[1:0] == 2'(w)) begin
        merge_data[64 * w +: 64] <= ram_rdata;
      end
    end
    if (data_valid && data_tag[1:0] == 2'd3) begin
      merge_user <= data_tag[7:5];
      merge_row <= data_tag[4:2];
      merge_rbg <= rbg;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(rst_n && !unit_clock_enable && (reading || ram_ce || data_valid)))
      else $error("merge_egress: beat in flight with the beat registers disabled");
    assert (!(rst_n && unit_clock_enable && !reading && !ram_ce && !data_valid))
      else $error("merge_egress: beat registers enabled with no beat in flight");
  end

endmodule
