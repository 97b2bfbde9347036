module memory_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  output logic        active,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] rdata_channel_0,
  input  logic [63:0] rdata_channel_1,
  input  logic [63:0] rdata_scratch,
  input  logic [63:0] rdata_weight,
  output logic        bist_done,
  output logic [3:0]  bist_fail
);

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       running;
  logic       check;
  logic       expect_one;
  logic       check_d;
  logic       expect_d;

  logic read_op;
  logic read_one;
  logic write_one;
  logic descending;
  logic single;

  always_comb begin
    read_op = 1'b0;
    read_one = 1'b0;
    write_one = 1'b0;
    descending = 1'b0;
    single = 1'b0;
    case (element)
      3'd0: begin
        single = 1'b1;
      end
      3'd1: begin
        read_op = !second;
        write_one = 1'b1;
      end
      3'd2: begin
        read_op = !second;
        read_one = 1'b1;
      end
      3'd3: begin
        read_op = !second;
        write_one = 1'b1;
        descending = 1'b1;
      end
      3'd4: begin
        read_op = !second;
        read_one = 1'b1;
        descending = 1'b1;
      end
      default: begin
        read_op = 1'b1;
        single = 1'b1;
      end
    endcase
  end

  assign active = bist_start;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_start) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
      running <= 1'b1;
      ram_ce <= 1'b0;
      check <= 1'b0;
    end else begin
      ram_ce <= running;
      ram_we <= !read_op;
      ram_addr <= address;
      ram_wdata <= {64{write_one}};
      check <= running && read_op;
      expect_one <= read_one;
      if (running) begin
        second <= !single && !second;
        if (single || second) begin
          if (address == (descending ? 8'd0 : 8'd255)) begin
            if (element == 3'd5) begin
              running <= 1'b0;
            end else begin
              element <= element + 3'd1;
              address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
            end
          end else begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end
      end
    end
  end

  // read data is compared in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_start) begin
      check_d <= 1'b0;
      bist_fail <= '0;
      bist_done <= 1'b0;
    end else begin
      check_d <= check;
      expect_d <= expect_one;
      if (check_d) begin
        if (rdata_channel_0 != {64{expect_d}}) begin
          bist_fail[0] <= 1'b1;
        end
        if (rdata_channel_1 != {64{expect_d}}) begin
          bist_fail[1] <= 1'b1;
        end
        if (rdata_scratch != {64{expect_d}}) begin
          bist_fail[2] <= 1'b1;
        end
        if (rdata_weight != {64{expect_d}}) begin
          bist_fail[3] <= 1'b1;
        end
      end
      bist_done <= !running && !ram_ce && !check && !check_d;
    end
  end

endmodule
