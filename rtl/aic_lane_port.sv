// ============================================================================
// aic_lane_port.sv : lane input registers and skid buffer
// ============================================================================
module aic_lane_port
  import aic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        reset,

  // Beats from the spine
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [63:0] in_data,
  output logic        in_ready,

  // LLR link requests
  input  logic        llr_start,
  input  logic        llr_credit,
  output logic        start,
  output logic        credit,

  // Beat towards the pipeline
  input  logic        accepting_next,
  input  logic        beat_take,
  output logic        beat_valid,
  output logic [1:0]  beat_kind,
  output logic [63:0] beat_data,
  output logic        release_accepted,
  output logic        busy
);

  logic        accept;
  logic        main_free;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [1:0]  skid_kind;
  logic [63:0] skid_data;
  logic        main_clock;
  logic        skid_clock;

  // --------------------------------------------------------------------------
  // Reset and link inputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= llr_start;
    end
  end

  // The credit register has no reset, so a credit granted in the first cycle
  // after the block's reset still reaches the counter, which leaves reset one
  // cycle later. Credits granted during reset meet the counter in reset.
  always_ff @(posedge clk) begin
    credit <= llr_credit;
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  assign accept           = in_valid && in_ready;
  assign release_accepted = accept && (in_kind == KIND_RELEASE);
  assign main_free        = !beat_valid || beat_take;
  assign busy             = beat_valid || skid_valid;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // in_ready is low whenever the skid register will be full.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_free) begin
        beat_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next && accepting_next;
    end
  end

  // The gates open on any new beat, and beat_take reaches the main register
  // through its data. After the clock tree a gate is clocked well ahead of
  // its registers, and the hold path from the banks is too long for a gate's
  // enable. A skid copy taken while the main register is free is never read,
  // because skid_valid stays low.
  aic_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (reset || skid_valid || accept),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  aic_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (reset || accept),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    if (main_free && skid_valid) begin
      beat_kind <= skid_kind;
      beat_data <= skid_data;
    end else if (main_free) begin
      beat_kind <= in_kind;
      beat_data <= in_data;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_kind <= in_kind;
    skid_data <= in_data;
  end

endmodule
