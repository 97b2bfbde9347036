module bist_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_request,
  input  logic [7:0]  partition_idle,
  input  logic        spine_idle,
  input  logic [7:0]  bist_done,
  input  logic [31:0] bist_fail,

  output logic [1:0]  state,
  output logic [31:0] fail,
  output logic        hold,
  output logic        start
);

  // Gray coded, one bit changes at each step
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] WAITING = 2'b01;
  localparam logic [1:0] RUNNING = 2'b11;
  localparam logic [1:0] DONE = 2'b10;

  logic       request;
  logic [4:0] quiet;
  logic [4:0] settle;
  logic       all_done;

  sync_bit u_request_sync (
    .clk(clk),
    .data_in(mbist_request),
    .data_out(request)
  );

  // The partitions' idle flags arrive a few cycles late through the deal
  // stages, so the whole block must look idle for 31 cycles in a row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 5'd0;
    end else if (state != WAITING || !spine_idle || partition_idle != 8'hff) begin
      quiet <= 5'd0;
    end else if (quiet != 5'd31) begin
      quiet <= quiet + 5'd1;
    end
  end

  // done may still be high from an earlier session for a few cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 5'd0;
    end else if (state != RUNNING) begin
      settle <= 5'd0;
    end else if (settle != 5'd31) begin
      settle <= settle + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_done <= 1'b0;
    end else begin
      all_done <= state == RUNNING && settle == 5'd31 && bist_done == 8'hff;
    end
  end

  // session
  // A request that ends while the engines run leaves through WAITING, so
  // the TAP side never sees the two-bit step to IDLE as DONE.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fail <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= WAITING;
          end
        end
        WAITING: begin
          if (!request) begin
            state <= IDLE;
          end else if (quiet == 5'd31) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (!request) begin
            state <= WAITING;
          end else if (all_done && bist_done == 8'hff) begin
            state <= DONE;
          end
          fail <= bist_fail;
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
      if (state == IDLE) begin
        fail <= 32'd0;
      end
    end
  end

  assign hold = state != IDLE;
  assign start = state == RUNNING;

endmodule
