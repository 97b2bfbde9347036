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
  int          reads_since_write [0:255];
  int          read_limit;
  int          read_errors;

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
    read_errors = 0;
    clock_free = $test$plusargs("ram_clock_free");
    foreach (reads_since_write[i]) reads_since_write[i] = 0;
    path = $sformatf("%m");
    if ($value$plusargs("ram_stuck=%s", name)) begin
      stuck = path_holds(path, name);
    end
    if ($value$plusargs("ram_stuck0=%s", name)) begin
      stuck_low = path_holds(path, name);
    end

    // reads of one word between two writes of it, as the phase table gives them: a channel
    // word is read by the union's passes and the copy, at most 3 times, and a sum word by at
    // most 6 padding passes; a weight word once, by the egress; March C- reads a word once
    read_limit = path_holds(path, "u_ram_channel") ? 6 : path_holds(path, "u_ram_weight") ? 1 : 0;
    if (clock_free) begin
      read_limit = 0;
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

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      reads_since_write[addr_in] = 0;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in) && read_limit > 0) begin
      reads_since_write[addr_in]++;
      if (reads_since_write[addr_in] > read_limit) begin
        read_errors++;
        if (read_errors <= 4) begin
          $error("%m: word %0d read %0d times since it was written, at %0.3f ns", addr_in,
                 reads_since_write[addr_in], $realtime);
        end
      end
    end
  end

  // The design gates each SRAM's clock with its enable, and the power and
  // IR figures count an idle SRAM as unclocked, so an edge without ce_in is
  // an error. Scan shift opens every gate and drives the SRAM pins from the
  // chains, so it gives +ram_clock_free, which turns off both checks.
  always @(posedge clk) begin
    if (!clock_free && ce_in === 1'b0) begin
      idle_edges++;
      if (idle_edges <= 4) begin
        $error("%m: clock edge with ce_in low at %0.3f ns", $realtime);
      end
    end
  end

endmodule
