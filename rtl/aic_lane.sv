// ============================================================================
// aic_lane.sv : lane partition, demap and de-rate-match
// ============================================================================
module aic_lane #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Beats from the spine
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [63:0]  in_data,
  output logic         in_ready,

  // LLR link
  output logic         llr_avail,
  output logic         llr_valid,
  output logic         llr_last,
  output logic [127:0] llr_data,
  input  logic         llr_start,
  input  logic         llr_credit,

  // Scan
  input  logic [3:0]   scan_in,
  input  logic         scan_en,
  output logic [3:0]   scan_out
);

  // PORT SKELETON: body to be written

endmodule
