// ============================================================================
// aic_spine_scrambler.sv : Gold sequence of one layer
// ============================================================================
module aic_spine_scrambler (
  input  logic        clk,
  input  logic        reset,
  input  logic        restart,
  input  logic [30:0] x2_start,
  input  logic        advance,
  input  logic [3:0]  qm,
  output logic [7:0]  bits
);

  // x1 starts from a fixed seed and its state after the 1600-step warm-up is a
  // constant. The x2 state after the warm-up is held in place of C_INIT.
  localparam logic [30:0] X1_START = 31'h5e485840;

  // --------------------------------------------------------------------------
  // Stepping by Qm
  // --------------------------------------------------------------------------

  logic [30:0] x1_state;
  logic [30:0] x2_state;
  logic [38:2] x1_ahead;
  logic [38:2] x2_ahead;
  logic [30:0] x1_next;
  logic [30:0] x2_next;
  logic [7:0]  mask;

  always_comb begin
    x1_ahead[30:2] = x1_state[30:2];
    x2_ahead[30:2] = x2_state[30:2];
    for (int t = 0; t < 8; t++) begin
      x1_ahead[31 + t] = x1_state[t + 3] ^ x1_state[t];
      x2_ahead[31 + t] = x2_state[t + 3] ^ x2_state[t + 2] ^ x2_state[t + 1] ^ x2_state[t];
    end
  end

  always_comb begin
    case (qm)
      4'd4: begin
        x1_next = x1_ahead[34:4];
        x2_next = x2_ahead[34:4];
        mask    = 8'h0f;
      end
      4'd6: begin
        x1_next = x1_ahead[36:6];
        x2_next = x2_ahead[36:6];
        mask    = 8'h3f;
      end
      4'd8: begin
        x1_next = x1_ahead[38:8];
        x2_next = x2_ahead[38:8];
        mask    = 8'hff;
      end
      default: begin
        x1_next = x1_ahead[32:2];
        x2_next = x2_ahead[32:2];
        mask    = 8'h03;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      x1_state <= X1_START;
      x2_state <= '0;
    end else if (restart) begin
      x1_state <= X1_START;
      x2_state <= x2_start;
    end else if (advance) begin
      x1_state <= x1_next;
      x2_state <= x2_next;
    end
  end

  assign bits = (x1_state[7:0] ^ x2_state[7:0]) & mask;

endmodule
