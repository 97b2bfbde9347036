// prints each partition's phase changes, for the power windows
module phase_probe (
  input logic       clk,
  input logic [2:0] phase
);

  logic [2:0] last = 3'd0;

  always_ff @(posedge clk) begin
    if (phase !== last) begin
      $display("PHASE %m %0.3f %0d", $realtime, phase);
    end
    last <= phase;
  end

endmodule

bind partition_control phase_probe u_phase_probe (
  .clk(clk),
  .phase(phase)
);

// accepted SRS beats, to tell whether the DFT streams in a window
module srs_probe (
  input logic clk,
  input logic srs_valid,
  input logic srs_ready
);

  always_ff @(posedge clk) begin
    if (srs_valid && srs_ready) begin
      $display("SRS %0.3f", $realtime);
    end
  end

endmodule

bind precoder srs_probe u_srs_probe (
  .clk(clk),
  .srs_valid(srs_valid),
  .srs_ready(srs_ready)
);
