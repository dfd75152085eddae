// ============================================================================
// aic_spine_rerun.sv : RE index stepper and held-sample pipeline
// ============================================================================
module aic_spine_rerun (
  input  logic            clk,
  input  logic            reset,
  input  logic            restart,
  input  logic            rerun_open,

  // Stage 0, beside the matcher and scramblers
  input  logic            matcher_active,
  input  logic            hit,
  input  logic            hit_ack,
  input  logic [1:0]      ack_bits,
  input  logic            ack_repeat,
  input  logic [3:0][7:0] scrambler_bits,
  input  logic [2:0]      free_entries,
  output logic            step,
  output logic [15:0]     index,
  output logic            busy,

  // Stage 2, with the macro read data
  output logic            replay_valid,
  output logic [15:0]     replay_index,
  output logic [3:0][7:0] replay_bits,
  output logic            cancel_valid,
  output logic [3:0]      cancel_b0,
  output logic [3:0]      cancel_b1
);

  // Stage 1 holds the macro address and stage 2 its read data
  logic [2:1]            stage_valid;
  logic [2:1]            stage_ack;
  logic [2:1][1:0]       stage_ack_bits;
  logic [2:1][15:0]      stage_index;
  logic [2:1][3:0][7:0]  stage_bits;
  logic [2:0]            replay_in_flight;
  logic                  entry;

  // Stepping, throttled by the beat queue
  always_comb begin
    replay_in_flight = '0;
    for (int s = 1; s <= 2; s++) begin
      replay_in_flight = replay_in_flight + 3'(stage_valid[s] && !stage_ack[s]);
    end
  end

  assign step  = rerun_open && matcher_active && (free_entries > replay_in_flight);
  assign busy  = (stage_valid != 2'b00);
  assign entry = rerun_open && hit;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      index <= '0;
    end else if (step) begin
      index <= index + 16'd1;
    end
  end

  // Sample pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1], entry};
    end
  end

  always_ff @(posedge clk) begin
    stage_ack      <= {stage_ack[1], hit_ack};
    stage_ack_bits <= {stage_ack_bits[1], ack_bits};
    stage_index    <= {stage_index[1], index};
    stage_bits     <= {stage_bits[1], scrambler_bits};
  end

  // Stage 2 outputs
  assign replay_valid = stage_valid[2] && !stage_ack[2];
  assign replay_index = stage_index[2];
  assign replay_bits  = stage_bits[2];
  assign cancel_valid = stage_valid[2] && stage_ack[2];

  for (genvar n = 0; n < 4; n++) begin : g_layer
    assign cancel_b0[n] = stage_ack_bits[2][0] ^ stage_bits[2][n][0];
    assign cancel_b1[n] = ack_repeat ? cancel_b0[n] : stage_ack_bits[2][1] ^ stage_bits[2][n][1];
  end

endmodule
