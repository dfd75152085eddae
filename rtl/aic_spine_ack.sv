// ============================================================================
// aic_spine_ack.sv : ACK port, slot sequence and ACK-RE selection
// ============================================================================
module aic_spine_ack (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            reset,

  // ACK decoder
  input  logic [15:0]     ack_data,
  input  logic            ack_valid,
  output logic            ack_ready,

  // Stream and configuration
  input  logic            last_taken,
  input  logic            beat_valid,
  input  logic            beat_config,
  input  logic            beat_last,
  input  logic [3:0][31:0] runs,
  input  logic [9:0]      ack_re_1bit,
  input  logic [9:0]      ack_re_2bit,

  // Slot phases
  output logic            config_open,
  output logic            data_open,
  output logic            flush,
  output logic            restart,
  output logic            rerun_open,
  output logic            cancel_clear,
  output logic            report_start,
  output logic            release_valid,

  // Rerun
  input  logic            matcher_active,
  input  logic            hit,
  input  logic [1:0]      hit_run,
  output logic            hit_ack,
  output logic [1:0]      ack_bits,
  output logic            ack_repeat,
  input  logic            rerun_busy,
  input  logic            cancel_busy,

  // Report, queue and readout
  input  logic            report_busy,
  input  logic [2:0]      free_entries,
  input  logic [3:0]      lane_last
);

  typedef enum logic [3:0] {
    IDLE,
    DATA,
    FLUSH,
    WAIT_ACK,
    PLAN,
    RERUN,
    DRAIN,
    RELEASE,
    READOUT
  } slot_state_t;

  localparam logic [1:0] MODE_NONE    = 2'd0;
  localparam logic [1:0] MODE_ALL     = 2'd1;
  localparam logic [1:0] MODE_SPACED  = 2'd2;

  slot_state_t state;

  logic [3:0][9:0] run_count;
  logic            slot_reserves;

  for (genvar i = 0; i < 4; i++) begin : g_run
    assign run_count[i] = runs[i][25:16];
  end

  assign slot_reserves = (run_count != '0);

  // --------------------------------------------------------------------------
  // ACK port
  // --------------------------------------------------------------------------

  logic       ack_taken;
  logic       awaiting;
  logic       awaiting_next;
  logic       response_valid;
  logic [3:0] response;
  logic       one_bit;
  logic       two_bits;

  assign ack_taken     = ack_valid && ack_ready;
  assign awaiting_next = (awaiting || (last_taken && slot_reserves)) && !ack_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      awaiting  <= 1'b0;
      ack_ready <= 1'b0;
    end else begin
      awaiting  <= awaiting_next;
      ack_ready <= rst_n && awaiting_next && !report_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response       <= '0;
    end else if (ack_taken) begin
      response_valid <= 1'b1;
      response       <= ack_data[3:0];
    end else if (state == WAIT_ACK) begin
      response_valid <= 1'b0;
    end
  end

  assign one_bit  = (response[1:0] == 2'd1);
  assign two_bits = (response[1:0] == 2'd2);

  // --------------------------------------------------------------------------
  // Slot sequence
  // --------------------------------------------------------------------------

  logic       data_beat;
  logic       plan_done;
  logic [3:0] lane_done;

  assign data_beat     = beat_valid && !beat_config;
  assign config_open   = (state == IDLE);
  assign data_open     = (state == DATA);
  assign flush         = (state == FLUSH);
  assign restart       = (state == IDLE && !data_beat) || (state == WAIT_ACK) || (state == PLAN);
  assign rerun_open    = (state == RERUN);
  assign cancel_clear  = (state == WAIT_ACK) && response_valid && (one_bit || two_bits);
  assign report_start  = (state == DRAIN) && !rerun_busy && !cancel_busy && (one_bit || two_bits);
  assign release_valid = (state == RELEASE) && (free_entries != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, DATA: begin
          if (data_beat && beat_last && slot_reserves) begin
            state <= FLUSH;
          end else if (data_beat && beat_last) begin
            state <= RELEASE;
          end else if (data_beat) begin
            state <= DATA;
          end
        end
        FLUSH: begin
          state <= WAIT_ACK;
        end
        WAIT_ACK: begin
          if (response_valid && (one_bit || two_bits)) begin
            state <= PLAN;
          end else if (response_valid) begin
            state <= RERUN;
          end
        end
        PLAN: begin
          if (plan_done) begin
            state <= RERUN;
          end
        end
        RERUN: begin
          if (!matcher_active) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!rerun_busy && !cancel_busy) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (free_entries != 3'd0) begin
            state <= READOUT;
          end
        end
        READOUT: begin
          if (lane_done == 4'b1111) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset || release_valid) begin
      lane_done <= 4'b0000;
    end else begin
      lane_done <= lane_done | lane_last;
    end
  end

  // --------------------------------------------------------------------------
  // Run plan and spacing divider
  // --------------------------------------------------------------------------

  // Only the first run that cannot take every remaining ACK RE is spaced, and
  // it takes all that remain. One division per slot is enough.
  logic [3:0][1:0] mode;
  logic [2:0]      plan_run;
  logic [9:0]      ack_left;
  logic [9:0]      spaced_count;
  logic [9:0]      spacing;
  logic            dividing;
  logic [3:0]      divide_steps;
  logic [9:0]      dividend;
  logic [9:0]      remainder;
  logic [10:0]     trial;
  logic [9:0]      plan_count;
  logic [9:0]      phase;
  logic [1:0]      ack_number;
  logic            spaced_hit;

  assign plan_count = run_count[plan_run[1:0]];
  assign plan_done  = (plan_run == 3'd4);
  assign trial      = {remainder, dividend[9]};

  always_ff @(posedge clk) begin
    if (reset) begin
      mode         <= '0;
      plan_run     <= '0;
      ack_left     <= '0;
      spaced_count <= '0;
      spacing      <= '0;
      dividing     <= 1'b0;
      divide_steps <= '0;
      dividend     <= '0;
      remainder    <= '0;
    end else if (state == WAIT_ACK) begin
      mode     <= {4{MODE_NONE}};
      plan_run <= '0;
      dividing <= 1'b0;
      ack_left <= two_bits ? ack_re_2bit : ack_re_1bit;
    end else if (state == PLAN && !plan_done) begin
      if (dividing) begin
        dividend     <= {dividend[8:0], 1'b0};
        divide_steps <= divide_steps - 4'd1;
        if (trial >= {1'b0, ack_left}) begin
          remainder <= 10'(trial - {1'b0, ack_left});
          spacing   <= {spacing[8:0], 1'b1};
        end else begin
          remainder <= trial[9:0];
          spacing   <= {spacing[8:0], 1'b0};
        end
        if (divide_steps == 4'd1) begin
          dividing            <= 1'b0;
          mode[plan_run[1:0]] <= MODE_SPACED;
          spaced_count        <= ack_left;
          ack_left            <= '0;
          plan_run            <= plan_run + 3'd1;
        end
      end else if (ack_left >= plan_count) begin
        mode[plan_run[1:0]] <= MODE_ALL;
        ack_left            <= ack_left - plan_count;
        plan_run            <= plan_run + 3'd1;
      end else if (ack_left != 10'd0) begin
        dividing     <= 1'b1;
        divide_steps <= 4'd10;
        dividend     <= plan_count;
        remainder    <= '0;
        spacing      <= '0;
      end else begin
        plan_run <= plan_run + 3'd1;
      end
    end else if (spaced_hit && hit_ack) begin
      spaced_count <= spaced_count - 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // ACK REs in the rerun
  // --------------------------------------------------------------------------

  assign spaced_hit = rerun_open && hit && (mode[hit_run] == MODE_SPACED);
  assign hit_ack    = rerun_open && hit && ((mode[hit_run] == MODE_ALL) || (spaced_hit && (phase == 10'd0) && (spaced_count != 10'd0)));

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      phase      <= '0;
      ack_number <= '0;
    end else begin
      if (spaced_hit) begin
        phase <= (phase == 10'd0) ? spacing - 10'd1 : phase - 10'd1;
      end
      if (hit_ack) begin
        ack_number <= (ack_number == 2'd2) ? 2'd0 : ack_number + 2'd1;
      end
    end
  end

  // Repetition code with placeholders, before scrambling
  assign ack_repeat = !two_bits;

  always_comb begin
    if (!two_bits) begin
      ack_bits = {response[2], response[2]};
    end else begin
      case (ack_number)
        2'd1:    ack_bits = {response[2], response[2] ^ response[3]};
        2'd2:    ack_bits = {response[2] ^ response[3], response[3]};
        default: ack_bits = {response[3], response[2]};
      endcase
    end
  end

endmodule
