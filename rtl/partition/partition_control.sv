module partition_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_start,
  input  logic         load_buffer,
  input  logic         union_done,
  output logic [1:0]   buffer_free,
  input  logic [15:0]  buffer_rbg,
  input  logic [47:0]  buffer_cfg_loading,
  input  logic [31:0]  buffer_cfg_floor,
  output logic         copy_start,
  output logic         copy_buffer,
  input  logic [95:0]  copy_sel,
  input  logic [4:0]   copy_beam_count,
  input  logic         copy_done,
  output logic [95:0]  sel,
  output logic [4:0]   beam_count,
  output logic [23:0]  cfg_loading,
  output logic [15:0]  cfg_floor,
  output logic         gram_start,
  input  logic         gram_done,
  output logic         ldl_start,
  input  logic         ldl_done,
  output logic         substitution_start,
  input  logic         substitution_done,
  output logic         normalize_start,
  input  logic         normalize_done,
  output logic         mapping_start,
  input  logic         mapping_done,
  input  logic         pivot_clamp,
  input  logic         zero_norm,
  output logic         egress_start,
  output logic [7:0]   egress_rbg,
  output logic [15:0]  egress_cycles,
  input  logic         egress_busy,
  output logic         weight_mapping,
  input  logic [5:0]   unit_ce,
  input  logic [5:0]   unit_we,
  input  logic [47:0]  unit_addr,
  input  logic [383:0] unit_wdata,
  output logic         scratch_ce,
  output logic         scratch_we,
  output logic [7:0]   scratch_addr,
  output logic [63:0]  scratch_wdata,
  output logic [2:0]   status_phase,
  output logic         status_idle,
  output logic         status_pivot_clamp,
  output logic         status_zero_norm
);

  typedef enum logic [2:0] {
    PHASE_IDLE    = 3'd0,
    PHASE_COPY    = 3'd1,
    PHASE_GRAM    = 3'd2,
    PHASE_LDL     = 3'd3,
    PHASE_SUBST   = 3'd4,
    PHASE_NORM    = 3'd5,
    PHASE_MAPPING = 3'd6,
    PHASE_WAIT    = 3'd7
  } phase_t;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_LOADING,
    BUFFER_LOADED,
    BUFFER_COPYING
  } buffer_t;

  phase_t      phase;
  buffer_t     buffer_state [2];
  logic [7:0]  rbg;
  logic [15:0] cycles;

  // channel buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
    end else begin
      if (load_start) begin
        buffer_state[load_buffer] <= BUFFER_LOADING;
      end
      if (union_done) begin
        buffer_state[load_buffer] <= BUFFER_LOADED;
      end
      if (phase == PHASE_IDLE && buffer_state[copy_buffer] == BUFFER_LOADED) begin
        buffer_state[copy_buffer] <= BUFFER_COPYING;
      end
      if (copy_done) begin
        buffer_state[copy_buffer] <= BUFFER_FREE;
      end
    end
  end

  assign buffer_free[0] = buffer_state[0] == BUFFER_FREE;
  assign buffer_free[1] = buffer_state[1] == BUFFER_FREE;

  // phase sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      copy_buffer <= 1'b0;
      copy_start <= 1'b0;
      gram_start <= 1'b0;
      ldl_start <= 1'b0;
      substitution_start <= 1'b0;
      normalize_start <= 1'b0;
      mapping_start <= 1'b0;
      egress_start <= 1'b0;
    end else begin
      copy_start <= 1'b0;
      gram_start <= 1'b0;
      ldl_start <= 1'b0;
      substitution_start <= 1'b0;
      normalize_start <= 1'b0;
      mapping_start <= 1'b0;
      egress_start <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (buffer_state[copy_buffer] == BUFFER_LOADED) begin
            copy_start <= 1'b1;
            phase <= PHASE_COPY;
          end
        end
        PHASE_COPY: begin
          if (copy_done) begin
            copy_buffer <= !copy_buffer;
            gram_start <= 1'b1;
            phase <= PHASE_GRAM;
          end
        end
        PHASE_GRAM: begin
          if (gram_done) begin
            ldl_start <= 1'b1;
            phase <= PHASE_LDL;
          end
        end
        PHASE_LDL: begin
          if (ldl_done) begin
            substitution_start <= 1'b1;
            phase <= PHASE_SUBST;
          end
        end
        PHASE_SUBST: begin
          if (substitution_done) begin
            normalize_start <= 1'b1;
            phase <= PHASE_NORM;
          end
        end
        PHASE_NORM: begin
          if (normalize_done) begin
            if (egress_busy || egress_start) begin
              phase <= PHASE_WAIT;
            end else begin
              mapping_start <= 1'b1;
              phase <= PHASE_MAPPING;
            end
          end
        end
        PHASE_WAIT: begin
          if (!egress_busy && !egress_start) begin
            mapping_start <= 1'b1;
            phase <= PHASE_MAPPING;
          end
        end
        default: begin
          if (mapping_done) begin
            egress_start <= 1'b1;
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // values of the RBG in processing, taken as its copy starts
  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE && buffer_state[copy_buffer] == BUFFER_LOADED) begin
      sel <= copy_sel;
      beam_count <= copy_beam_count;
      rbg <= copy_buffer ? buffer_rbg[15:8] : buffer_rbg[7:0];
      cfg_loading <= copy_buffer ? buffer_cfg_loading[47:24] : buffer_cfg_loading[23:0];
      cfg_floor <= copy_buffer ? buffer_cfg_floor[31:16] : buffer_cfg_floor[15:0];
    end
  end

  // cycles from the first channel read, saturating
  always_ff @(posedge clk) begin
    if (copy_start) begin
      cycles <= 16'd1;
    end else if (cycles != 16'hffff) begin
      cycles <= cycles + 16'd1;
    end
    if (mapping_done) begin
      egress_rbg <= rbg;
      egress_cycles <= cycles == 16'hffff ? cycles : cycles + 16'd1;
    end
  end

  assign weight_mapping = phase == PHASE_MAPPING;

  // scratch RAM owner by phase
  always_comb begin
    int owner;
    case (phase)
      PHASE_COPY:    owner = 0;
      PHASE_GRAM:    owner = 1;
      PHASE_LDL:     owner = 2;
      PHASE_SUBST:   owner = 3;
      PHASE_NORM:    owner = 4;
      PHASE_MAPPING: owner = 5;
      default:       owner = 6;
    endcase
    scratch_ce = 1'b0;
    scratch_we = 1'b0;
    scratch_addr = '0;
    scratch_wdata = '0;
    for (int k = 0; k < 6; k++) begin
      if (owner == k) begin
        scratch_ce = unit_ce[k];
        scratch_we = unit_we[k];
        scratch_addr = unit_addr[8 * k +: 8];
        scratch_wdata = unit_wdata[64 * k +: 64];
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_phase <= '0;
      status_idle <= 1'b0;
      status_pivot_clamp <= 1'b0;
      status_zero_norm <= 1'b0;
    end else begin
      status_phase <= phase;
      status_idle <= phase == PHASE_IDLE && buffer_state[0] == BUFFER_FREE && buffer_state[1] == BUFFER_FREE
                     && !egress_busy && !egress_start;
      status_pivot_clamp <= pivot_clamp;
      status_zero_norm <= zero_norm;
    end
  end

endmodule
