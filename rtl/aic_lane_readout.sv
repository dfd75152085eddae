// ============================================================================
// aic_lane_readout.sv : buffer readout on the LLR credit link
// ============================================================================
module aic_lane_readout
  import aic_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Link
  input  logic                 take_start,
  input  logic                 credit,
  input  logic [14:0]          ncb,
  output logic                 idle,

  // Banks
  output logic [7:0]           read_select,
  output logic [7:0]           read_address,
  output logic [7:0]           zero_select,
  output logic [7:0]           zero_address,
  input  logic [7:0][63:0]     bank_data,

  // Output register
  output logic                 llr_valid,
  output logic                 llr_last,
  output logic [127:0]         llr_data
);

  logic             active;
  logic             issue;
  logic [9:0]       beat;
  logic [9:0]       beat_final;
  logic             beat_is_final;
  logic [7:0]       credits;

  logic             zero_valid;
  logic [1:0]       zero_pair;
  logic [3:1]       stage_valid;
  logic [3:1]       stage_last;
  logic [2:1][1:0]  stage_pair;
  logic [7:0][1:0]  output_pair;
  logic [7:0][15:0] output_data;
  logic             output_clock;

  // --------------------------------------------------------------------------
  // Beat issue
  // --------------------------------------------------------------------------
  // Beat k reads word 2k and 2k+1, which sit in banks 2(k mod 4) and
  // 2(k mod 4)+1 at address k/4. The taken start issues beat 0 in the same
  // cycle, to keep the first beat within the link's 9-cycle count.
  assign issue         = (take_start || active) && (credits != 8'd0);
  assign beat_is_final = (beat == beat_final);
  assign read_address  = beat[9:2];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_select[bank] = issue && (beat[1:0] == 2'(bank / 2));
      zero_select[bank] = zero_valid && (zero_pair == 2'(bank / 2));
    end
  end

  always_ff @(posedge clk) begin
    beat_final <= 10'((ncb - 15'd1) >> 4);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active  <= 1'b0;
      beat    <= '0;
      credits <= '0;
    end else begin
      active  <= (take_start || active) && !(issue && beat_is_final);
      credits <= credits + 8'(credit) - 8'(issue);
      if (issue && beat_is_final) begin
        beat <= '0;
      end else if (issue) begin
        beat <= beat + 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clear behind the read, and beat stages
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      zero_valid  <= 1'b0;
      stage_valid <= '0;
      stage_last  <= '0;
    end else begin
      zero_valid     <= issue;
      stage_valid[1] <= issue;
      stage_last[1]  <= issue && beat_is_final;
      stage_valid[3:2] <= stage_valid[2:1];
      stage_last[3:2]  <= stage_last[2:1];
    end
  end

  always_ff @(posedge clk) begin
    zero_pair     <= beat[1:0];
    zero_address  <= beat[9:2];
    stage_pair[1] <= beat[1:0];
    stage_pair[2] <= stage_pair[1];
  end

  // The last pair select has one copy per 16 bits of llr_data, so each copy
  // can be placed beside its own port registers. A single register drove
  // the whole output and was the lane's worst setup path. The block is kept
  // because synthesis would merge the equal copies.
  (* keep *)
  always_ff @(posedge clk) begin
    output_pair <= {8{stage_pair[2]}};
  end

  assign idle = !active && !zero_valid && !(|stage_valid);

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  aic_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reset || stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      llr_valid <= 1'b0;
      llr_last  <= 1'b0;
    end else begin
      llr_valid <= stage_valid[3];
      llr_last  <= stage_last[3];
    end
  end

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [127:0] pair_data;

    assign pair_data          = {bank_data[2*output_pair[group] + 1], bank_data[2*output_pair[group]]};
    assign output_data[group] = pair_data[16*group +: 16];
  end

  always_ff @(posedge output_clock) begin
    llr_data <= output_data;
  end

endmodule
