// Simulation model of the platform's fakeram_256x64: a write replaces the
// word, and read data is defined only in the cycle after a read, as the
// macro's timing view promises.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];
  logic [63:0] read_word;
  logic        read_last;
  logic        stuck;
  logic        stuck_low;

  // +ram_stuck=NAME holds bit 0 of every word at 1, and +ram_stuck0=NAME at
  // 0, in each instance whose path contains NAME, for the BIST tests
  initial begin
    string name;
    string raw;
    string path;
    stuck = 1'b0;
    stuck_low = 1'b0;
    raw = $sformatf("%m");
    // a netlist's escaped names print with a backslash and a space
    path = "";
    for (int i = 0; i < raw.len(); i++) begin
      if (raw[i] != "\\" && raw[i] != " ") begin
        path = {path, raw.substr(i, i)};
      end
    end
    if ($value$plusargs("ram_stuck=%s", name)) begin
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name) begin
          stuck = 1'b1;
        end
      end
    end
    if ($value$plusargs("ram_stuck0=%s", name)) begin
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name) begin
          stuck_low = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_last <= ce_in && !we_in;
    if (ce_in && we_in) begin
      memory[addr_in] <= (wd_in | {63'd0, stuck}) & ~{63'd0, stuck_low};
    end
    if (ce_in && !we_in) begin
      read_word <= (memory[addr_in] | {63'd0, stuck}) & ~{63'd0, stuck_low};
    end
  end

  assign rd_out = read_last ? read_word : 64'hx;

endmodule
