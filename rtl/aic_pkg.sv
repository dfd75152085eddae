// ============================================================================
// aic_pkg.sv : shared constants of the block
// ============================================================================
package aic_pkg;

  // Lane beat kinds
  localparam logic [1:0] KIND_CONFIG  = 2'd0;
  localparam logic [1:0] KIND_DATA    = 2'd1;
  localparam logic [1:0] KIND_REPLAY  = 2'd2;
  localparam logic [1:0] KIND_RELEASE = 2'd3;

  // Layer register indices
  localparam logic [3:0] REG_QM           = 4'd0;
  localparam logic [3:0] REG_NCB          = 4'd1;
  localparam logic [3:0] REG_NCB_PRIME    = 4'd2;
  localparam logic [3:0] REG_K0_PRIME     = 4'd3;
  localparam logic [3:0] REG_FILLER_START = 4'd4;
  localparam logic [3:0] REG_FILLER_LEN   = 4'd5;
  localparam logic [3:0] REG_N_RE         = 4'd6;
  localparam logic [3:0] REG_C_INIT       = 4'd8;

  // Common register indices (target 4)
  localparam logic [3:0] TARGET_COMMON    = 4'd4;
  localparam logic [3:0] REG_COMMON_N_RE  = 4'd0;
  localparam logic [3:0] REG_ACK_RE_1BIT  = 4'd1;
  localparam logic [3:0] REG_ACK_RE_2BIT  = 4'd2;
  localparam logic [3:0] REG_RUN0         = 4'd4;

  // Sizes
  localparam int LAYERS         = 4;
  localparam int MAX_QM         = 8;
  localparam int BANKS          = 8;
  localparam int BANK_WORDS     = 256;
  localparam int BUFFER_LLRS    = 16384;
  localparam int MAX_RESERVED   = 768;
  localparam int RUNS           = 4;
  localparam int LLR_BITS       = 8;
  localparam int LLR_MAX        = 127;

endpackage
