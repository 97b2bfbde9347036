module merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // RBGs in deal order
  input  logic         dealt,
  input  logic [2:0]   dealt_partition,
  output logic         room,
  output logic         empty,

  // credits and beats on the chain
  output logic         credit,
  output logic [2:0]   credit_partition,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_user,
  input  logic [7:0]   in_rbg,
  input  logic [2:0]   in_row,

  // weight port
  output logic         weight_valid,
  input  logic         weight_ready,
  output logic [255:0] weight_data,
  output logic [2:0]   weight_user,
  output logic [7:0]   weight_rbg,
  output logic [2:0]   weight_row
);

  localparam int ORDER_DEPTH = 32;
  localparam int OUT_DEPTH = 8;

  // order of partitions
  logic [2:0]   order_fifo [0:ORDER_DEPTH-1];
  logic [4:0]   order_write;
  logic [4:0]   order_read;
  logic [5:0]   order_count;
  logic [2:0]   head;
  logic         head_done;

  // credits to the head partition
  logic [6:0]   issued;
  logic [6:0]   received;
  logic [6:0]   in_flight;
  logic         grant_credit;

  // output FIFO
  logic [269:0] out_fifo [0:OUT_DEPTH-1];
  logic [2:0]   out_write;
  logic [2:0]   out_read;
  logic [3:0]   out_count;
  logic [1:0]   low_count;
  logic         load;
  logic         valid_q;

  assign head = order_fifo[order_read];
  assign head_done = in_valid && received == 7'd63;
  assign in_flight = issued - received;
  assign grant_credit = order_count != 6'd0 && issued != 7'd64 && (7'(out_count) + in_flight) < 7'(OUT_DEPTH);
  assign load = !valid_q && low_count == 2'd2 && out_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 5'd0;
      order_read <= 5'd0;
      order_count <= 6'd0;
      issued <= 7'd0;
      received <= 7'd0;
      credit <= 1'b0;
    end else begin
      if (dealt) begin
        order_write <= order_write + 5'd1;
      end
      if (head_done) begin
        order_read <= order_read + 5'd1;
      end
      if (dealt && !head_done) begin
        order_count <= order_count + 6'd1;
      end else if (head_done && !dealt) begin
        order_count <= order_count - 6'd1;
      end
      credit <= grant_credit;
      if (head_done) begin
        issued <= 7'd0;
        received <= 7'd0;
      end else begin
        if (grant_credit) begin
          issued <= issued + 7'd1;
        end
        if (in_valid) begin
          received <= received + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dealt) begin
      order_fifo[order_write] <= dealt_partition;
    end
    credit_partition <= head;
  end

  // leave space for RBGs opened at the ingress but not yet dealt
  assign room = order_count <= 6'(ORDER_DEPTH - 3);

  // output FIFO and port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 3'd0;
      out_read <= 3'd0;
      out_count <= 4'd0;
    end else begin
      if (in_valid) begin
        out_write <= out_write + 3'd1;
      end
      if (load) begin
        out_read <= out_read + 3'd1;
      end
      if (in_valid && !load) begin
        out_count <= out_count + 4'd1;
      end else if (load && !in_valid) begin
        out_count <= out_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_fifo[out_write] <= {in_data, in_user, in_rbg, in_row};
    end
  end

  // weight_ready goes through one mux into valid_q, since only that drops the
  // beat right after its transfer. The next beat follows three cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      low_count <= 2'd0;
    end else begin
      valid_q <= valid_q ? !weight_ready : load;
      if (valid_q) begin
        low_count <= 2'd0;
      end else if (low_count != 2'd2) begin
        low_count <= low_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {weight_data, weight_user, weight_rbg, weight_row} <= out_fifo[out_read];
    end
  end

  assign weight_valid = valid_q && port_rst_n;

  assign empty = order_count == 6'd0 && out_count == 4'd0 && !valid_q;

endmodule
