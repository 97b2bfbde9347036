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
  logic        clock_free;
  int          idle_edges;

  // +ram_stuck=NAME holds bit 0 of every word at 1, and +ram_stuck0=NAME at
  // 0, in each instance whose path holds the dot-separated parts of NAME in
  // order, for the BIST tests. The parts are matched anywhere in a level's
  // name, since a netlist may rename or escape the levels.
  function automatic bit path_holds(string path, string name);
    int from;
    int part_start;
    from = 0;
    part_start = 0;
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name[i] == ".") begin
        string part;
        bit found;
        part = name.substr(part_start, i - 1);
        found = 1'b0;
        for (int j = from; j + part.len() <= path.len() && !found; j++) begin
          if (path.substr(j, j + part.len() - 1) == part) begin
            found = 1'b1;
            from = j + part.len();
          end
        end
        if (!found) begin
          return 1'b0;
        end
        part_start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    string name;
    string path;
    stuck = 1'b0;
    stuck_low = 1'b0;
    idle_edges = 0;
    clock_free = $test$plusargs("ram_clock_free");
    path = $sformatf("%m");
    if ($value$plusargs("ram_stuck=%s", name)) begin
      stuck = path_holds(path, name);
    end
    if ($value$plusargs("ram_stuck0=%s", name)) begin
      stuck_low = path_holds(path, name);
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

  // The design gates each SRAM's clock with its enable, and the power and
  // IR figures count an idle SRAM as unclocked, so an edge without ce_in is
  // an error. Scan shift opens every gate and gives +ram_clock_free.
  always @(posedge clk) begin
    if (!clock_free && ce_in === 1'b0) begin
      idle_edges++;
      if (idle_edges <= 4) begin
        $error("%m: clock edge with ce_in low at %0.3f ns", $realtime);
      end
    end
  end

endmodule
