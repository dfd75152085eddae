// ============================================================================
// aic_lane_control.sv : lane phases, configuration and stage valids
// ============================================================================
module aic_lane_control
  import aic_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Beat at the port register
  input  logic        beat_valid,
  input  logic [1:0]  beat_kind,
  input  logic [3:0]  beat_index,
  input  logic [15:0] beat_value,
  input  logic        release_accepted,
  input  logic        port_busy,
  output logic        beat_take,
  output logic        accepting_next,

  // Pipeline
  input  logic        hold,
  input  logic        base_busy,
  output logic [4:1]  stage_load,
  output logic        stage3_data,
  output logic        stage4_data,
  output logic        stage4_release,
  output logic        config_written,

  // Layer registers
  output logic [7:0]  stream_active,
  output logic [14:0] ncb,
  output logic [14:0] ncb_prime,
  output logic [13:0] k0_prime,
  output logic [13:0] filler_start,
  output logic [13:0] filler_length,
  output logic [15:0] n_re,

  // Drain, clear and readout
  input  logic        coalescers_empty,
  input  logic        banks_idle,
  input  logic        start,
  input  logic        readout_idle,
  output logic        avail,
  output logic        take_start,
  output logic        merge_phase,
  output logic        clear_write,
  output logic [7:0]  clear_address
);

  typedef enum logic [2:0] {
    PHASE_CLEAR,
    PHASE_RUN,
    PHASE_DRAIN,
    PHASE_AVAIL,
    PHASE_READOUT
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic        drained;
  logic        config_beat;
  logic        stream_beat;
  logic [4:1]  stage_valid;
  logic [4:1]  stage_release;

  // --------------------------------------------------------------------------
  // Beat issue
  // --------------------------------------------------------------------------
  // A data, replay or release beat waits for the stream bases. A
  // configuration beat waits for the stages to empty instead of watching
  // hold, which keeps hold off the layer registers, and it restarts the
  // bases.
  assign config_beat    = beat_valid && (beat_kind == KIND_CONFIG) && !(|stage_valid);
  assign stream_beat    = beat_valid && (beat_kind != KIND_CONFIG) && !hold && !base_busy;
  assign beat_take      = config_beat || stream_beat;
  assign config_written = config_beat;

  assign stage_load[1] = stream_beat;
  assign stage_load[2] = !hold && stage_valid[1];
  assign stage_load[3] = !hold && stage_valid[2];
  assign stage_load[4] = !hold && stage_valid[3];

  assign stage3_data    = stage_valid[3] && !stage_release[3];
  assign stage4_data    = stage_valid[4] && !stage_release[4];
  assign stage4_release = stage_valid[4] && stage_release[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid   <= '0;
      stage_release <= '0;
    end else if (!hold) begin
      stage_valid[1]   <= stage_load[1];
      stage_release[1] <= stream_beat && (beat_kind == KIND_RELEASE);
      stage_valid[4:2]   <= stage_valid[3:1];
      stage_release[4:2] <= stage_release[3:1];
    end
  end

  // --------------------------------------------------------------------------
  // Layer registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_active <= 8'b0000_0011;
      ncb           <= '0;
      ncb_prime     <= '0;
      k0_prime      <= '0;
      filler_start  <= '0;
      filler_length <= '0;
      n_re          <= '0;
    end else if (config_beat) begin
      case (beat_index)
        REG_QM: begin
          for (int stream = 0; stream < MAX_QM; stream++) begin
            stream_active[stream] <= beat_value[3:0] > 4'(stream);
          end
        end
        REG_NCB:          ncb           <= beat_value[14:0];
        REG_NCB_PRIME:    ncb_prime     <= beat_value[14:0];
        REG_K0_PRIME:     k0_prime      <= beat_value[13:0];
        REG_FILLER_START: filler_start  <= beat_value[13:0];
        REG_FILLER_LEN:   filler_length <= beat_value[13:0];
        REG_N_RE:         n_re          <= beat_value;
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  assign take_start  = start && avail;
  assign clear_write = (phase == PHASE_CLEAR);
  assign merge_phase = (phase == PHASE_RUN) || (phase == PHASE_DRAIN);

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_CLEAR: begin
        if (clear_address == 8'hff) begin
          phase_next = PHASE_RUN;
        end
      end
      PHASE_RUN: begin
        if (release_accepted) begin
          phase_next = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        if (drained) begin
          phase_next = PHASE_AVAIL;
        end
      end
      PHASE_AVAIL: begin
        if (take_start) begin
          phase_next = PHASE_READOUT;
        end
      end
      PHASE_READOUT: begin
        if (readout_idle) begin
          phase_next = PHASE_RUN;
        end
      end
      default: begin
        phase_next = PHASE_CLEAR;
      end
    endcase
  end

  assign accepting_next = (phase_next == PHASE_RUN);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase         <= PHASE_CLEAR;
      clear_address <= '0;
      drained       <= 1'b0;
      avail         <= 1'b0;
    end else begin
      phase         <= phase_next;
      clear_address <= clear_address + 8'(clear_write);
      drained       <= (phase == PHASE_DRAIN) && !port_busy && !(|stage_valid)
                       && coalescers_empty && banks_idle;
      avail         <= (phase_next == PHASE_AVAIL);
    end
  end

endmodule
