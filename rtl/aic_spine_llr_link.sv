// ============================================================================
// aic_spine_llr_link.sv : LLR link registers of one lane
// ============================================================================
module aic_spine_llr_link (
  input  logic         clk,
  input  logic         reset,

  // Lane side
  input  logic         lane_avail,
  input  logic         lane_valid,
  input  logic         lane_last,
  input  logic [127:0] lane_data,
  output logic         lane_start,
  output logic         lane_credit,

  // Port side
  output logic         llr_avail,
  output logic         llr_valid,
  output logic         llr_last,
  output logic [127:0] llr_data,
  input  logic         llr_start,
  input  logic         llr_credit,

  output logic         last_beat
);

  logic         spine_avail;
  logic         spine_valid;
  logic         spine_last;
  logic [127:0] spine_data;
  logic         start_taken;
  logic         start_pending;

  // A start counts only while llr_avail is high at the port. The port then
  // drops llr_avail at once and holds it low until the lane's own flag has
  // fallen through the spine register.
  assign start_taken = llr_start && llr_avail;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= (start_pending || start_taken) && spine_avail;
    end
  end

  // Spine register, then port register
  always_ff @(posedge clk) begin
    if (reset) begin
      spine_avail <= 1'b0;
      spine_valid <= 1'b0;
      spine_last  <= 1'b0;
      llr_avail   <= 1'b0;
      llr_valid   <= 1'b0;
      llr_last    <= 1'b0;
    end else begin
      spine_avail <= lane_avail;
      spine_valid <= lane_valid;
      spine_last  <= lane_last;
      llr_avail   <= spine_avail && !start_pending && !start_taken;
      llr_valid   <= spine_valid;
      llr_last    <= spine_last;
    end
  end

  always_ff @(posedge clk) begin
    spine_data <= lane_data;
    llr_data   <= spine_data;
  end

  assign last_beat = spine_valid && spine_last;

  // Start and credit go from their input register straight to the lane. The
  // register has no reset. A credit sampled in the first cycle after reset
  // then still reaches the lane's counter.
  always_ff @(posedge clk) begin
    lane_start  <= start_taken;
    lane_credit <= llr_credit;
  end

endmodule
