module corner_turn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [191:0] in_data,
  input  logic [2:0]   in_user,
  input  logic [2:0]   in_row,
  input  logic [7:0]   in_rbg,
  output logic         out_valid,
  output logic [191:0] out_data,
  output logic [2:0]   out_user,
  output logic [2:0]   out_column,
  output logic [7:0]   out_rbg
);

  logic         fill_bank;
  logic [7:0]   fill_rows [0:1];
  logic         read_bank;
  logic         read_select;
  logic [1:0]   bank_full;
  logic [2:0]   bank_user [0:1];
  logic [7:0]   bank_rbg [0:1];
  logic [2:0]   read_count;
  logic [1:0]   read_gap;
  logic         read_now;
  logic         read_load;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_clk;
  logic [191:0] column [0:1];
  logic         unit_clock_enable;
  logic         column_clk;

  // bank control
  assign read_now = bank_full[read_bank] && (read_gap == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      fill_rows[0] <= 8'hff;
      fill_rows[1] <= 8'h00;
      read_bank <= 1'b0;
      read_select <= 1'b0;
      bank_full <= 2'b00;
      read_count <= 3'd0;
      read_gap <= 2'd0;
    end else begin
      if (in_valid && in_row == 3'd7) begin
        fill_bank <= !fill_bank;
        fill_rows[0] <= {8{fill_bank}};
        fill_rows[1] <= {8{!fill_bank}};
        bank_full[fill_bank] <= 1'b1;
      end
      if (read_now) begin
        read_count <= read_count + 3'd1;
        read_gap <= 2'd2;
        if (read_count == 3'd7) begin
          bank_full[read_bank] <= 1'b0;
          read_bank <= !read_bank;
          read_select <= !read_bank;
        end
      end else if (read_gap != 2'd0) begin
        read_gap <= read_gap - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_row == 3'd0) begin
      bank_user[fill_bank] <= in_user;
      bank_rbg[fill_bank] <= in_rbg;
    end
  end

  // banks, each clocked only while it fills or drains
  // Rows shift in from the top as they arrive and columns shift out from
  // the bottom, so neither direction needs an address mux. A bank drains
  // within 24 cycles of filling and becomes the fill bank again no sooner
  // than 32 cycles later, so the direction follows fill_bank alone. fill_rows
  // holds a copy of it for each row, to keep the select off a 1,536-pin tree.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [191:0] bank_row [0:7];

    assign bank_enable[b] = (in_valid && fill_bank == b) || (read_now && read_bank == b) || !rst_n;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(bank_enable[b]),
      .test_mode(test_mode),
      .gated_clk(bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      for (int r = 0; r < 8; r++) begin
        if (!fill_rows[b][r]) begin
          bank_row[r] <= {24'd0, bank_row[r][191:24]};
        end else if (r == 7) begin
          bank_row[r] <= in_data;
        end else begin
          bank_row[r] <= bank_row[(r + 1) % 8];
        end
      end
    end

    always_comb begin
      for (int r = 0; r < 8; r++) begin
        column[b][24*r +: 24] = bank_row[r][23:0];
      end
    end
  end

  // column beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_now;
    end
  end

  // read_select is a copy of read_bank, so that the column mux keeps its
  // 200 loads off the bank control
  assign read_load = bank_full[read_select] && (read_gap == 2'd0);

  // column stage clock
  // The banks have gates of their own that follow the writes and reads, so
  // this gate covers only the column registers and no flop sits behind two.
  assign unit_clock_enable = read_load || !rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_mode(test_mode),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    out_data <= column[read_select];
    out_user <= bank_user[read_select];
    out_column <= read_count;
    out_rbg <= bank_rbg[read_select];
  end

  // gate checks
  always_ff @(posedge clk) begin
    assert (!(rst_n && read_now && !unit_clock_enable))
      else $error("%m: column read with the column stage's clock gate closed");
    assert (!(rst_n && unit_clock_enable && !read_now))
      else $error("%m: column stage's clock gate open with no column read");
  end

endmodule
