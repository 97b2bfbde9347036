module mapping #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         bist_active,
  input  logic         start,
  input  logic [4:0]   beam_count,
  input  logic [95:0]  sel,
  input  logic [4:0]   norm_shift,
  input  logic [135:0] norm_gain,
  input  logic [39:0]  norm_exp,
  input  logic [7:0]   norm_zero,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [63:0]  ram_wdata,
  input  logic [63:0]  ram_rdata,
  output logic         weight_ce,
  output logic         weight_we,
  output logic [7:0]   weight_addr,
  output logic [63:0]  weight_wdata,
  output logic         done
);

  // tag of a read: {user, slot, antenna base}
  typedef struct packed {
    logic       valid;
    logic [2:0] user;
    logic [3:0] slot;
    logic [6:0] base;
  } tag_t;

  logic       running;
  logic [2:0] user;
  logic [3:0] slot;
  logic [6:0] base;
  tag_t       tag [15];
  logic       unit_busy;
  logic       unit_clock_enable;
  logic       unit_clk;
  logic       last_write;

  // scratch reads, one a cycle, slot fastest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      ram_ce <= 1'b0;
    end else begin
      ram_ce <= running;
      if (start) begin
        running <= 1'b1;
      end else if (running && slot == 4'd15 && base + 7'(LANES) >= 7'd64 && user == 3'd7) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      user <= '0;
      slot <= '0;
      base <= '0;
    end else if (running) begin
      slot <= slot + 4'd1;
      if (slot == 4'd15) begin
        if (base + 7'(LANES) >= 7'd64) begin
          base <= '0;
          user <= user + 3'd1;
        end else begin
          base <= base + 7'(LANES);
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    ram_addr <= {1'b0, user, slot};
  end

  assign ram_we = 1'b0;
  assign ram_wdata = '0;

  // unit clock gate for the datapath and the lanes, open from start until the last weight word is
  // loaded; BIST keeps it closed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_busy <= 1'b0;
    end else if (start) begin
      unit_busy <= 1'b1;
    end else if (last_write) begin
      unit_busy <= 1'b0;
    end
  end

  assign unit_clock_enable = (start || unit_busy) && !bist_active || !rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_mode(test_mode),
    .gated_clk(unit_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 15; k++) begin
        tag[k].valid <= 1'b0;
      end
    end else begin
      tag[0] <= '{valid: running, user: user, slot: slot, base: base};
      for (int k = 1; k < 15; k++) begin
        tag[k] <= tag[k - 1];
      end
    end
  end

  // Wn from Y: shift by k, scale by R_u, shift by q_u + 1
  logic [63:0]        word;
  logic signed [16:0] small_re;
  logic signed [16:0] small_im;
  logic signed [17:0] gain;
  logic [4:0]         exponent;
  logic               silent;
  logic signed [17:0] scaled_re_in;
  logic signed [17:0] scaled_im_in;
  logic signed [17:0] gain_d;
  logic [4:0]         exponent_d;
  logic               silent_d;
  logic signed [27:0] part_low_re;
  logic signed [27:0] part_low_im;
  logic signed [26:0] part_high_re;
  logic signed [26:0] part_high_im;
  logic [4:0]         exponent_m;
  logic               silent_m;
  logic signed [35:0] product_re;
  logic signed [35:0] product_im;
  logic [4:0]         exponent_p;
  logic               silent_p;
  logic signed [35:0] shifted_re;
  logic signed [35:0] shifted_im;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic signed [16:0] diff;
  logic signed [16:0] total;
  logic signed [15:0] plain_re;
  logic signed [15:0] plain_im;
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;
  logic signed [24:0] odd_high_re;
  logic signed [24:0] odd_high_im;
  logic signed [19:0] odd_low_re;
  logic signed [19:0] odd_low_im;
  logic [2:0]         held_kx;
  logic [2:0]         held_ky;
  logic signed [33:0] even_re;
  logic signed [33:0] even_im;
  logic signed [33:0] odd_re;
  logic signed [33:0] odd_im;
  logic [2:0]         beam_kx;
  logic [2:0]         beam_ky;
  logic [2:0]         turn [LANES];

  // tag[1]: data on ram_rdata
  always_ff @(posedge unit_clk) begin
    word <= ram_rdata;
  end

  // tag[2]
  always_ff @(posedge unit_clk) begin
    logic signed [31:0] shifted_re;
    logic signed [31:0] shifted_im;
    shifted_re = $signed(word[63:32]) >>> norm_shift;
    shifted_im = $signed(word[31:0]) >>> norm_shift;
    small_re <= shifted_re[16:0];
    small_im <= shifted_im[16:0];
    gain <= {1'b0, norm_gain[17 * tag[2].user +: 17]};
    exponent <= norm_exp[5 * tag[2].user +: 5];
    silent <= norm_zero[tag[2].user] || {1'b0, tag[2].slot} >= beam_count;
  end

  // tag[3]
  always_ff @(posedge unit_clk) begin
    scaled_re_in <= 18'(small_re);
    scaled_im_in <= -18'(small_im);
    gain_d <= gain;
    exponent_d <= exponent;
    silent_d <= silent;
  end

  // tag[4] and tag[5]: the product by R in two halves
  always_ff @(posedge unit_clk) begin
    part_low_re <= scaled_re_in * $signed({1'b0, gain_d[8:0]});
    part_low_im <= scaled_im_in * $signed({1'b0, gain_d[8:0]});
    part_high_re <= scaled_re_in * $signed({1'b0, gain_d[16:9]});
    part_high_im <= scaled_im_in * $signed({1'b0, gain_d[16:9]});
    exponent_m <= exponent_d;
    silent_m <= silent_d;
  end

  always_ff @(posedge unit_clk) begin
    product_re <= 36'(part_low_re) + (36'(part_high_re) <<< 9);
    product_im <= 36'(part_low_im) + (36'(part_high_im) <<< 9);
    exponent_p <= exponent_m;
    silent_p <= silent_m;
  end

  function automatic logic signed [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'sh7fff;
    end else if (value < -36'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  // tag[6] and tag[7]: shift by q + 1, then saturate
  always_ff @(posedge unit_clk) begin
    if (silent_p) begin
      shifted_re <= '0;
      shifted_im <= '0;
    end else begin
      shifted_re <= product_re >>> (exponent_p + 6'd1);
      shifted_im <= product_im >>> (exponent_p + 6'd1);
    end
  end

  always_ff @(posedge unit_clk) begin
    weight_re <= sat16(shifted_re);
    weight_im <= sat16(shifted_im);
  end

  // tag[8]
  always_ff @(posedge unit_clk) begin
    logic [5:0] beam;
    diff <= 17'(weight_re) - 17'(weight_im);
    total <= 17'(weight_re) + 17'(weight_im);
    plain_re <= weight_re;
    plain_im <= weight_im;
    beam = sel[6 * tag[8].slot +: 6];
    beam_kx <= beam[5:3];
    beam_ky <= beam[2:0];
  end

  // tag[9] and tag[10]: one product by C = 181 x 2^8 + 5 for every lane
  always_ff @(posedge unit_clk) begin
    odd_high_re <= diff * 25'sd181;
    odd_high_im <= total * 25'sd181;
    odd_low_re <= diff * 20'sd5;
    odd_low_im <= total * 20'sd5;
    held_re <= plain_re;
    held_im <= plain_im;
    held_kx <= beam_kx;
    held_ky <= beam_ky;
  end

  always_ff @(posedge unit_clk) begin
    logic [6:0] antenna;
    even_re <= {{2{held_re[15]}}, held_re, 16'd0};
    even_im <= {{2{held_im[15]}}, held_im, 16'd0};
    odd_re <= (34'(odd_high_re) <<< 8) + 34'(odd_low_re);
    odd_im <= (34'(odd_high_im) <<< 8) + 34'(odd_low_im);
    for (int l = 0; l < LANES; l++) begin
      antenna = tag[10].base + 7'(l);
      turn[l] <= 3'd0 - 3'(antenna[2:0] * held_kx) - 3'(antenna[5:3] * held_ky);
    end
  end

  // tag[11]: lanes, whose results come with tag[14]
  logic               lane_done [LANES];
  logic [31:0]        lane_result [8];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mapping_lane u_lane (
      .clk(clk),
      .datapath_clk(unit_clk),
      .rst_n(rst_n),
      .valid(tag[11].valid),
      .first(tag[11].slot == 4'd0),
      .last(tag[11].slot == 4'd15),
      .turn(turn[l]),
      .even_re(even_re),
      .even_im(even_im),
      .odd_re(odd_re),
      .odd_im(odd_im),
      .result_valid(lane_done[l]),
      .result(lane_result[l])
    );
  end

  for (genvar l = LANES; l < 8; l++) begin : g_spare
    assign lane_result[l] = '0;
  end

  // results leave one antenna a cycle, paired into weight words
  logic        serial;
  logic [2:0]  serial_lane;
  logic [6:0]  serial_base;
  logic [2:0]  serial_user;
  logic [31:0] even_weight;
  logic        last_pass;

  always_ff @(posedge clk) begin
    logic [6:0]  antenna;
    if (!rst_n) begin
      serial <= 1'b0;
      weight_ce <= 1'b0;
      done <= 1'b0;
      last_pass <= 1'b0;
    end else begin
      weight_ce <= 1'b0;
      done <= 1'b0;
      if (lane_done[0]) begin
        serial <= 1'b1;
        serial_lane <= '0;
        serial_base <= tag[14].base;
        serial_user <= tag[14].user;
        last_pass <= tag[14].user == 3'd7 && tag[14].base + 7'(LANES) >= 7'd64;
      end else if (serial) begin
        antenna = serial_base + 7'(serial_lane);
        if (antenna < 7'd64 && antenna[0]) begin
          weight_ce <= 1'b1;
        end
        if (serial_lane == 3'(LANES - 1)) begin
          serial <= 1'b0;
          done <= last_pass;
        end
        serial_lane <= serial_lane + 3'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    logic [6:0] antenna;
    antenna = serial_base + 7'(serial_lane);
    if (serial && !antenna[0]) begin
      even_weight <= lane_result[serial_lane];
    end
    weight_addr <= {serial_user, antenna[5:1]};
    weight_wdata <= {lane_result[serial_lane], even_weight};
  end

  assign weight_we = 1'b1;

  assign last_write = serial && serial_lane == 3'(LANES - 1) && last_pass;

  always_ff @(posedge clk) begin
    assert (!(rst_n && !unit_clock_enable && (running || tag[0].valid || tag[11].valid || tag[14].valid || lane_done[0]
                                          || serial)))
      else $error("mapping: pipeline stage loaded with its clock gate closed");
    assert (!(rst_n && unit_clock_enable && done))
      else $error("mapping: clock gate open after done");
  end

endmodule
