module deal (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [191:0] in_data,
  input  logic [2:0]   in_user,
  input  logic [2:0]   in_column,
  input  logic [7:0]   in_rbg,

  input  logic         open_pulse,
  input  logic [23:0]  open_loading,
  input  logic [15:0]  open_floor,
  output logic         grant,
  output logic         busy,

  input  logic [7:0]   ready_seen,
  input  logic         merge_room,
  input  logic         bist_start,

  output logic         dealt,
  output logic [2:0]   dealt_partition,

  output logic         bus_valid,
  output logic [2:0]   bus_partition,
  output logic [191:0] bus_data,
  output logic [2:0]   bus_user,
  output logic [7:0]   bus_rbg,
  output logic [2:0]   bus_row,
  output logic [23:0]  bus_loading,
  output logic [15:0]  bus_floor,
  output logic         bus_bist_start
);

  logic [2:0]  open_pointer;
  logic [2:0]  deal_pointer;
  logic [1:0]  pending;
  logic        first_beat;
  logic        last_beat;
  logic [3:0]  bist_settle;
  logic        bist_recent;

  // configuration of each opened RBG, oldest first
  logic [39:0] cfg_queue [0:1];
  logic        queue_write;
  logic        queue_read;

  assign first_beat = in_valid && in_user == 3'd0 && in_column == 3'd0;
  assign last_beat = in_valid && in_user == 3'd7 && in_column == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_pointer <= 3'd0;
      deal_pointer <= 3'd0;
      pending <= 2'd0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      grant <= 1'b0;
    end else begin
      if (open_pulse) begin
        open_pointer <= open_pointer + 3'd1;
        queue_write <= !queue_write;
      end
      if (first_beat) begin
        queue_read <= !queue_read;
      end
      if (last_beat) begin
        deal_pointer <= deal_pointer + 3'd1;
      end
      if (open_pulse && !last_beat) begin
        pending <= pending + 2'd1;
      end else if (last_beat && !open_pulse) begin
        pending <= pending - 2'd1;
      end
      grant <= ready_seen[open_pointer] && merge_room && pending != 2'd2 && !open_pulse && !bist_recent;
    end
  end

  // The partitions lower deal_ready while their engines run, and the change reaches ready_seen 5 + 2c
  // cycles after bist_start for column c. The grant is held low until then, so that srs_ready never
  // takes a first beat on a ready that the engines have already withdrawn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_settle <= 4'd0;
    end else if (bus_bist_start) begin
      bist_settle <= 4'd3 + 4'({open_pointer[2:1], 1'b0});
    end else if (bist_settle != 4'd0) begin
      bist_settle <= bist_settle - 4'd1;
    end
  end

  assign bist_recent = bus_bist_start || bist_settle != 4'd0;

  // grant check
  always_ff @(posedge clk) begin
    assert (!(rst_n && grant && !open_pulse && !ready_seen[open_pointer]))
      else $error("%m: grant given while the partition in turn is not ready");
  end

  always_ff @(posedge clk) begin
    if (open_pulse) begin
      cfg_queue[queue_write] <= {open_loading, open_floor};
    end
  end

  assign busy = pending != 2'd0;

  // beat and configuration towards the first column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_bist_start <= 1'b0;
      dealt <= 1'b0;
    end else begin
      bus_valid <= in_valid;
      bus_bist_start <= bist_start;
      dealt <= first_beat;
    end
  end

  // The beat loads every cycle, since the first column stage takes it only
  // with bus_valid, so in_valid drives no 200-pin enable.
  always_ff @(posedge clk) begin
    bus_partition <= deal_pointer;
    bus_data <= in_data;
    bus_user <= in_user;
    bus_rbg <= in_rbg;
    bus_row <= in_column;
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      bus_loading <= cfg_queue[queue_read][39:16];
      bus_floor <= cfg_queue[queue_read][15:0];
      dealt_partition <= deal_pointer;
    end
  end

endmodule
