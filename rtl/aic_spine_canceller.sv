// ============================================================================
// aic_spine_canceller.sv : ACK cancellation and residual power of one layer
// ============================================================================
module aic_spine_canceller (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        valid,
  input  logic [31:0] sample,
  input  logic        b0,
  input  logic        b1,
  input  logic [3:0]  qm,
  output logic [31:0] power,
  output logic        busy
);

  logic       valid_residual;
  logic       valid_products;
  logic       valid_term;
  logic       gate_enable;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_residual <= 1'b0;
      valid_products <= 1'b0;
      valid_term     <= 1'b0;
    end else begin
      valid_residual <= valid;
      valid_products <= valid_residual;
      valid_term     <= valid_products;
    end
  end

  assign busy = valid_residual || valid_products || valid_term;

  // The gate is held open in reset to let the accumulator take its reset value.
  assign gate_enable = reset || clear || valid || busy;

  aic_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Residual
  // --------------------------------------------------------------------------

  logic signed [16:0] amplitude;
  logic signed [16:0] residual_i;
  logic signed [16:0] residual_q;
  logic signed [16:0] sample_i;
  logic signed [16:0] sample_q;

  always_comb begin
    case (qm)
      4'd4:    amplitude = 17'sd24576;
      4'd6:    amplitude = 17'sd28672;
      4'd8:    amplitude = 17'sd30720;
      default: amplitude = 17'sd16384;
    endcase
  end

  assign sample_i = {sample[15], sample[15:0]};
  assign sample_q = {sample[31], sample[31:16]};

  always_ff @(posedge gated_clk) begin
    residual_i <= b0 ? sample_i + amplitude : sample_i - amplitude;
    residual_q <= b1 ? sample_q + amplitude : sample_q - amplitude;
  end

  // --------------------------------------------------------------------------
  // Squares from split partial products
  // --------------------------------------------------------------------------

  logic signed [15:0] square_high_i;
  logic signed [15:0] square_high_q;
  logic signed [17:0] cross_i;
  logic signed [17:0] cross_q;
  logic        [17:0] square_low_i;
  logic        [17:0] square_low_q;

  always_ff @(posedge gated_clk) begin
    square_high_i <= $signed(residual_i[16:9]) * $signed(residual_i[16:9]);
    square_high_q <= $signed(residual_q[16:9]) * $signed(residual_q[16:9]);
    cross_i       <= $signed(residual_i[16:9]) * $signed({1'b0, residual_i[8:0]});
    cross_q       <= $signed(residual_q[16:9]) * $signed({1'b0, residual_q[8:0]});
    square_low_i  <= residual_i[8:0] * residual_i[8:0];
    square_low_q  <= residual_q[8:0] * residual_q[8:0];
  end

  logic signed [34:0] square_sum;
  logic        [20:0] term;

  // r^2 = high^2 2^18 + 2 high low 2^9 + low^2, with r = high 2^9 + low
  always_comb begin
    square_sum = (35'(square_high_i) + 35'(square_high_q)) * 35'sd262144
               + (35'(cross_i) + 35'(cross_q)) * 35'sd1024
               + 35'(square_low_i) + 35'(square_low_q);
  end

  always_ff @(posedge gated_clk) begin
    term <= square_sum[34:14];
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (reset || clear) begin
      power <= '0;
    end else if (valid_term) begin
      power <= power + 32'(term);
    end
  end

endmodule
