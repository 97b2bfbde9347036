module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // No test bypass: the reset comes from stage2 in every mode, so that it is timed on this clock alone and
  // synthesis can gate the registers that it resets. In test mode the port still clears both stages at once,
  // and the reset is released two clock edges after the port.
  assign rst_out_n = stage2;

endmodule
