module tap_controller (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  output logic        mbist_request,
  input  logic [1:0]  bist_state,
  input  logic [31:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE    = 4'd1,
    SELECT_DR        = 4'd2,
    CAPTURE_DR       = 4'd3,
    SHIFT_DR         = 4'd4,
    EXIT1_DR         = 4'd5,
    PAUSE_DR         = 4'd6,
    EXIT2_DR         = 4'd7,
    UPDATE_DR        = 4'd8,
    SELECT_IR        = 4'd9,
    CAPTURE_IR       = 4'd10,
    SHIFT_IR         = 4'd11,
    EXIT1_IR         = 4'd12,
    PAUSE_IR         = 4'd13,
    EXIT2_IR         = 4'd14,
    UPDATE_IR        = 4'd15
  } tap_state_t;

  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  MBIST = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h0000_1001;
  localparam logic [1:0]  BIST_DONE = 2'b10;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [33:0] dr;
  logic [5:0]  dr_last;

  logic [1:0]  state_sync;
  logic [31:0] fail_sync;
  logic        done_seen;
  logic [1:0]  taken_state;
  logic [31:0] taken_fail;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir <= IDCODE;
      ir_shift <= 4'd0;
      mbist_request <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        ir <= IDCODE;
        mbist_request <= 1'b0;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
        mbist_request <= ir_shift == MBIST;
      end
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tap_tdi, ir_shift[3:1]};
      end
    end
  end

  // data registers share one shift register, entered at its last bit
  always_comb begin
    case (ir)
      IDCODE: dr_last = 6'd31;
      MBIST: dr_last = 6'd33;
      default: dr_last = 6'd0;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      dr <= 34'd0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IDCODE: dr <= {2'd0, IDCODE_VALUE};
        MBIST: dr <= {taken_fail, taken_state};
        default: dr <= 34'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < 34; i++) begin
        if (i == 33 || 6'(i) == dr_last) begin
          dr[i] <= tap_tdi;
        end else begin
          dr[i] <= dr[i+1];
        end
      end
    end
  end

  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

  // BIST status from the core clock
  for (genvar i = 0; i < 2; i++) begin : g_state_sync
    sync_bit u_sync (
      .clk(tap_tck),
      .data_in(bist_state[i]),
      .data_out(state_sync[i])
    );
  end

  for (genvar i = 0; i < 32; i++) begin : g_fail_sync
    sync_bit u_sync (
      .clk(tap_tck),
      .data_in(bist_fail[i]),
      .data_out(fail_sync[i])
    );
  end

  // done and the fail flags are taken only once done has read twice
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      done_seen <= 1'b0;
      taken_state <= 2'b00;
      taken_fail <= 32'd0;
    end else begin
      done_seen <= state_sync == BIST_DONE;
      if (state_sync != BIST_DONE) begin
        taken_state <= state_sync;
        taken_fail <= 32'd0;
      end else if (done_seen) begin
        taken_state <= BIST_DONE;
        taken_fail <= fail_sync;
      end
    end
  end

endmodule
