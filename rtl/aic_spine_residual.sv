// ============================================================================
// aic_spine_residual.sv : residual power report port
// ============================================================================
module aic_spine_residual (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic [3:0][31:0] power,
  output logic [31:0]      res_tdata,
  output logic             res_tlast,
  output logic             res_tvalid,
  input  logic             res_tready
);

  logic [1:0] layer;
  logic       taken;

  assign taken = res_tvalid && res_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_tvalid <= 1'b0;
      res_tlast  <= 1'b0;
      layer      <= '0;
    end else if (start) begin
      res_tvalid <= 1'b1;
      res_tlast  <= 1'b0;
      layer      <= '0;
    end else if (taken) begin
      res_tvalid <= !res_tlast;
      res_tlast  <= (layer == 2'd2);
      layer      <= layer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      res_tdata <= power[0];
    end else if (taken) begin
      res_tdata <= power[layer + 2'd1];
    end
  end

endmodule
