module status_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic         order_error,
  input  logic         padded,
  input  logic [7:0]   pivot_clamp,
  input  logic [7:0]   zero_norm,
  input  logic [7:0]   rbg_done,
  input  logic [127:0] rbg_cycles,

  output logic [3:0]   flags,
  output logic [15:0]  order_errors,
  output logic [15:0]  padded_rbgs,
  output logic [15:0]  pivot_clamps,
  output logic [15:0]  zero_norms,
  output logic [31:0]  rbgs_done,
  output logic [15:0]  rbg_cycles_max
);

  logic        order_error_q;
  logic        padded_q;
  logic [3:0]  clamp_count;
  logic [3:0]  zero_count;
  logic [3:0]  done_count;
  logic [15:0] cycles_four [0:3];
  logic [15:0] cycles_two [0:1];
  logic [15:0] cycles_one;
  logic [15:0] pair_max [0:3];
  logic [16:0] order_sum;
  logic [16:0] padded_sum;
  logic [16:0] clamp_sum;
  logic [16:0] zero_sum;

  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = 4'd0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + 4'(bits[i]);
    end
  endfunction

  // larger of each pair of reported cycle counts, 0 where neither reports
  // The counts are compared unmasked, so that rbg_done only steers the
  // final mux.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      automatic logic [15:0] first = rbg_cycles[32*i +: 16];
      automatic logic [15:0] second = rbg_cycles[32*i+16 +: 16];
      if (rbg_done[2*i] && (!rbg_done[2*i+1] || first > second)) begin
        pair_max[i] = first;
      end else if (rbg_done[2*i+1]) begin
        pair_max[i] = second;
      end else begin
        pair_max[i] = 16'd0;
      end
    end
  end

  // event counts and cycle maxima, pipelined
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_error_q <= 1'b0;
      padded_q <= 1'b0;
      clamp_count <= 4'd0;
      zero_count <= 4'd0;
      done_count <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        cycles_four[i] <= 16'd0;
      end
      cycles_two[0] <= 16'd0;
      cycles_two[1] <= 16'd0;
      cycles_one <= 16'd0;
    end else begin
      order_error_q <= order_error;
      padded_q <= padded;
      clamp_count <= ones(pivot_clamp);
      zero_count <= ones(zero_norm);
      done_count <= ones(rbg_done);
      for (int i = 0; i < 4; i++) begin
        cycles_four[i] <= pair_max[i];
      end
      cycles_two[0] <= cycles_four[0] > cycles_four[1] ? cycles_four[0] : cycles_four[1];
      cycles_two[1] <= cycles_four[2] > cycles_four[3] ? cycles_four[2] : cycles_four[3];
      cycles_one <= cycles_two[0] > cycles_two[1] ? cycles_two[0] : cycles_two[1];
    end
  end

  assign order_sum = 17'(order_errors) + 17'(order_error_q);
  assign padded_sum = 17'(padded_rbgs) + 17'(padded_q);
  assign clamp_sum = 17'(pivot_clamps) + 17'(clamp_count);
  assign zero_sum = 17'(zero_norms) + 17'(zero_count);

  // saturating counters and sticky flags
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      flags <= 4'd0;
      order_errors <= 16'd0;
      padded_rbgs <= 16'd0;
      pivot_clamps <= 16'd0;
      zero_norms <= 16'd0;
      rbgs_done <= 32'd0;
      rbg_cycles_max <= 16'd0;
    end else begin
      flags <= flags | {zero_count != 4'd0, clamp_count != 4'd0, padded_q, order_error_q};
      order_errors <= order_sum[16] ? 16'hffff : order_sum[15:0];
      padded_rbgs <= padded_sum[16] ? 16'hffff : padded_sum[15:0];
      pivot_clamps <= clamp_sum[16] ? 16'hffff : clamp_sum[15:0];
      zero_norms <= zero_sum[16] ? 16'hffff : zero_sum[15:0];
      rbgs_done <= rbgs_done + 32'(done_count);
      if (cycles_one > rbg_cycles_max) begin
        rbg_cycles_max <= cycles_one;
      end
    end
  end

endmodule
