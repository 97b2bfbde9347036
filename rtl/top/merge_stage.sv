module merge_stage #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // weight beats from the west
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_user,
  input  logic [7:0]   in_rbg,
  input  logic [2:0]   in_row,
  input  logic [23:0]  in_phase,
  input  logic [7:0]   in_pivot_clamp,
  input  logic [7:0]   in_zero_norm,
  input  logic [7:0]   in_rbg_done,
  input  logic [127:0] in_rbg_cycles,
  input  logic [7:0]   in_bist_done,
  input  logic [31:0]  in_bist_fail,

  // weight beats to the east
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [2:0]   out_user,
  output logic [7:0]   out_rbg,
  output logic [2:0]   out_row,
  output logic [23:0]  out_phase,
  output logic [7:0]   out_pivot_clamp,
  output logic [7:0]   out_zero_norm,
  output logic [7:0]   out_rbg_done,
  output logic [127:0] out_rbg_cycles,
  output logic [7:0]   out_bist_done,
  output logic [31:0]  out_bist_fail,

  // credits from the east, passed on to the west
  input  logic         credit_in,
  input  logic [2:0]   credit_in_partition,
  output logic         credit_out,
  output logic [2:0]   credit_out_partition,

  // south (index 0) and north (index 1) partitions
  output logic [1:0]   merge_ready,
  input  logic [1:0]   merge_valid,
  input  logic [511:0] merge_data,
  input  logic [5:0]   merge_user,
  input  logic [15:0]  merge_rbg,
  input  logic [5:0]   merge_row,
  input  logic [5:0]   status_phase,
  input  logic [1:0]   status_pivot_clamp,
  input  logic [1:0]   status_zero_norm,
  input  logic [1:0]   status_rbg_done,
  input  logic [31:0]  status_rbg_cycles,
  input  logic [1:0]   bist_done,
  input  logic [7:0]   bist_fail
);

  localparam int SOUTH = 2 * COLUMN;
  localparam int NORTH = 2 * COLUMN + 1;

  logic         beat_in;
  logic [269:0] next_beat;
  logic         unit_clock_enable;
  logic         beat_clk;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_out <= 1'b0;
      merge_ready <= 2'b00;
    end else begin
      credit_out <= credit_in;
      merge_ready[0] <= credit_in && credit_in_partition == 3'(SOUTH);
      merge_ready[1] <= credit_in && credit_in_partition == 3'(NORTH);
    end
  end

  always_ff @(posedge clk) begin
    credit_out_partition <= credit_in_partition;
  end

  // beat chain
  // Only the partition at the head of the merge holds credits, so at most
  // one source is valid in any cycle. The sources are therefore ORed under
  // their valids rather than ranked, which keeps each valid to one level of
  // gates behind its buffer tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid || merge_valid[0] || merge_valid[1];
    end
  end

  assign beat_in = in_valid || merge_valid[0] || merge_valid[1];
  assign next_beat = ({270{merge_valid[0]}} & {merge_data[255:0], merge_user[2:0], merge_rbg[7:0], merge_row[2:0]})
                   | ({270{merge_valid[1]}} & {merge_data[511:256], merge_user[5:3], merge_rbg[15:8], merge_row[5:3]})
                   | ({270{in_valid}} & {in_data, in_user, in_rbg, in_row});

  // beat registers, clocked only on a beat
  assign unit_clock_enable = beat_in || !rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_mode(test_mode),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    {out_data, out_user, out_rbg, out_row} <= next_beat;
  end

  // gate checks
  always_ff @(posedge clk) begin
    assert (!(rst_n && beat_in && !unit_clock_enable))
      else $error("%m: beat arrived with the beat registers' clock gate closed");
    assert (!(rst_n && unit_clock_enable && !beat_in))
      else $error("%m: beat registers' clock gate open with no beat");
  end

  // partition status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_phase <= '0;
      out_pivot_clamp <= '0;
      out_zero_norm <= '0;
      out_rbg_done <= '0;
      out_bist_done <= '0;
      out_bist_fail <= '0;
    end else begin
      out_phase <= in_phase;
      out_pivot_clamp <= in_pivot_clamp;
      out_zero_norm <= in_zero_norm;
      out_rbg_done <= in_rbg_done;
      out_bist_done <= in_bist_done;
      out_bist_fail <= in_bist_fail;
      out_phase[3*SOUTH +: 3] <= status_phase[2:0];
      out_phase[3*NORTH +: 3] <= status_phase[5:3];
      out_pivot_clamp[SOUTH] <= status_pivot_clamp[0];
      out_pivot_clamp[NORTH] <= status_pivot_clamp[1];
      out_zero_norm[SOUTH] <= status_zero_norm[0];
      out_zero_norm[NORTH] <= status_zero_norm[1];
      out_rbg_done[SOUTH] <= status_rbg_done[0];
      out_rbg_done[NORTH] <= status_rbg_done[1];
      out_bist_done[SOUTH] <= bist_done[0];
      out_bist_done[NORTH] <= bist_done[1];
      out_bist_fail[4*SOUTH +: 4] <= bist_fail[3:0];
      out_bist_fail[4*NORTH +: 4] <= bist_fail[7:4];
    end
  end

  always_ff @(posedge clk) begin
    out_rbg_cycles <= in_rbg_cycles;
    out_rbg_cycles[16*SOUTH +: 16] <= status_rbg_cycles[15:0];
    out_rbg_cycles[16*NORTH +: 16] <= status_rbg_cycles[31:16];
  end

endmodule
