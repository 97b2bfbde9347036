`timescale 1ns/1ps

// bound to every SRAM: the addresses it wrote and read while its partition's bist_start was high
module block_bist_monitor (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in,
  input logic       bist,
  input logic       reset_n
);

  bit written [0:255];
  bit read [0:255];
  int writes = 0;
  int reads = 0;
  bit reset_seen = 1'b0;

  // a random start state can raise bist_start before the first reset, so nothing is counted until then
  always @(reset_n) if (reset_n === 1'b0) reset_seen = 1'b1;

  // an unknown enable or address is not counted, so the SRAM shows as untested
  always @(posedge clk) begin
    if (reset_seen && bist === 1'b1 && ce_in === 1'b1 && !$isunknown(addr_in)) begin
      if (we_in === 1'b1) begin
        written[addr_in] = 1'b1;
        writes++;
      end else if (we_in === 1'b0) begin
        read[addr_in] = 1'b1;
        reads++;
      end
    end
  end

  final begin
    int written_count;
    int read_count;
    written_count = 0;
    read_count = 0;
    foreach (written[i]) begin
      written_count += written[i];
      read_count += read[i];
    end
    $display("block_bist: %m written %0d/256 read %0d/256 (%0d writes, %0d reads)",
             written_count, read_count, writes, reads);
  end

endmodule

module block_bist_end;

  final $display("block_bist: ended at %0.1f ns", $realtime);

endmodule

bind fakeram_256x64 block_bist_monitor block_bist (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in),
  .bist(precoder_partition.bist_start),
  .reset_n(precoder_partition.rst_n)
);

bind precoder_tb block_bist_end block_bist_end ();
