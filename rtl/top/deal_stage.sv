module deal_stage #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_n,
  input  logic         test_mode,

  // from the west
  input  logic         reset_in_n,
  input  logic         in_valid,
  input  logic [2:0]   in_partition,
  input  logic [191:0] in_data,
  input  logic [2:0]   in_user,
  input  logic [7:0]   in_rbg,
  input  logic [2:0]   in_row,
  input  logic [23:0]  in_loading,
  input  logic [15:0]  in_floor,
  input  logic         in_bist_start,
  output logic [7:0]   ready_west,
  output logic [7:0]   idle_west,

  // to the east
  output logic         reset_out_n,
  output logic         out_valid,
  output logic [2:0]   out_partition,
  output logic [191:0] out_data,
  output logic [2:0]   out_user,
  output logic [7:0]   out_rbg,
  output logic [2:0]   out_row,
  output logic [23:0]  out_loading,
  output logic [15:0]  out_floor,
  output logic         out_bist_start,
  input  logic [7:0]   ready_east,
  input  logic [7:0]   idle_east,

  // south (index 0) and north (index 1) partitions
  output logic [1:0]   deal_valid,
  input  logic [1:0]   deal_ready,
  input  logic [1:0]   status_idle
);

  localparam logic [2:0] SOUTH = 3'(2 * COLUMN);
  localparam logic [2:0] NORTH = 3'(2 * COLUMN + 1);

  logic unit_clock_enable;
  logic beat_clk;

  // column reset
  // cleared straight from the reset port, as the synchronizers are, so that no partition leaves reset
  // while the port is low, and released one cycle behind the previous column
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      reset_out_n <= 1'b0;
    end else begin
      reset_out_n <= reset_in_n;
    end
  end

  // beat and configuration, shared by both partitions and the next column

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bist_start <= 1'b0;
      deal_valid <= 2'b00;
    end else begin
      out_valid <= in_valid;
      out_bist_start <= in_bist_start;
      deal_valid[0] <= in_valid && in_partition == SOUTH;
      deal_valid[1] <= in_valid && in_partition == NORTH;
    end
  end

  // beat registers, clocked only when a beat arrives
  assign unit_clock_enable = in_valid || !rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_mode(test_mode),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    out_partition <= in_partition;
    out_data <= in_data;
    out_user <= in_user;
    out_rbg <= in_rbg;
    out_row <= in_row;
  end

  always_ff @(posedge clk) begin
    out_loading <= in_loading;
    out_floor <= in_floor;
  end

  // gate checks
  always_ff @(posedge clk) begin
    assert (!(rst_n && in_valid && !unit_clock_enable))
      else $error("%m: beat arrived with the beat registers' clock gate closed");
    assert (!(rst_n && unit_clock_enable && !in_valid))
      else $error("%m: beat registers' clock gate open with no beat");
  end

  // partition state back to the west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_west <= 8'd0;
      idle_west <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (p == 2 * COLUMN) begin
          ready_west[p] <= deal_ready[0];
          idle_west[p] <= status_idle[0];
        end else if (p == 2 * COLUMN + 1) begin
          ready_west[p] <= deal_ready[1];
          idle_west[p] <= status_idle[1];
        end else begin
          ready_west[p] <= ready_east[p];
          idle_west[p] <= idle_east[p];
        end
      end
    end
  end

endmodule
