// ============================================================================
// aic.sv : block top, spine and four lanes
// ============================================================================
module aic (
  input  logic         clk,
  input  logic         rst_n,

  // RE stream
  input  logic [175:0] re_tdata,
  input  logic         re_tuser,
  input  logic         re_tlast,
  input  logic         re_tvalid,
  output logic         re_tready,

  // ACK decoder
  input  logic [15:0]  ack_data,
  input  logic         ack_valid,
  output logic         ack_ready,

  // Residual power
  output logic [31:0]  res_tdata,
  output logic         res_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,

  // LLR links
  output logic         llr0_avail,
  output logic         llr0_valid,
  output logic         llr0_last,
  output logic [127:0] llr0_data,
  input  logic         llr0_start,
  input  logic         llr0_credit,
  output logic         llr1_avail,
  output logic         llr1_valid,
  output logic         llr1_last,
  output logic [127:0] llr1_data,
  input  logic         llr1_start,
  input  logic         llr1_credit,
  output logic         llr2_avail,
  output logic         llr2_valid,
  output logic         llr2_last,
  output logic [127:0] llr2_data,
  input  logic         llr2_start,
  input  logic         llr2_credit,
  output logic         llr3_avail,
  output logic         llr3_valid,
  output logic         llr3_last,
  output logic [127:0] llr3_data,
  input  logic         llr3_start,
  input  logic         llr3_credit,

  // Scan
  input  logic [19:0]  scan_in,
  input  logic         scan_en,
  output logic [19:0]  scan_out
);

  // PORT SKELETON: body to be written

endmodule
