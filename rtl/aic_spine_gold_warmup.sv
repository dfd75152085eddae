// ============================================================================
// aic_spine_gold_warmup.sv : x2 state after the 1600-step warm-up
// ============================================================================
module aic_spine_gold_warmup (
  input  logic [30:0] c_init,
  output logic [30:0] x2_start
);

  // Row k selects the c_init bits whose sum gives x2(1600 + k). The rows were
  // found by running the x2 recurrence 1600 steps from each unit vector.
  function automatic logic [30:0] warm_row(input logic [4:0] k);
    case (k)
      5'd0:  warm_row = 31'h0099110e;
      5'd1:  warm_row = 31'h0132221c;
      5'd2:  warm_row = 31'h02644438;
      5'd3:  warm_row = 31'h04c88870;
      5'd4:  warm_row = 31'h099110e0;
      5'd5:  warm_row = 31'h132221c0;
      5'd6:  warm_row = 31'h26444380;
      5'd7:  warm_row = 31'h4c888700;
      5'd8:  warm_row = 31'h19110e0f;
      5'd9:  warm_row = 31'h32221c1e;
      5'd10: warm_row = 31'h6444383c;
      5'd11: warm_row = 31'h48887077;
      5'd12: warm_row = 31'h1110e0e1;
      5'd13: warm_row = 31'h2221c1c2;
      5'd14: warm_row = 31'h44438384;
      5'd15: warm_row = 31'h08870707;
      5'd16: warm_row = 31'h110e0e0e;
      5'd17: warm_row = 31'h221c1c1c;
      5'd18: warm_row = 31'h44383838;
      5'd19: warm_row = 31'h0870707f;
      5'd20: warm_row = 31'h10e0e0fe;
      5'd21: warm_row = 31'h21c1c1fc;
      5'd22: warm_row = 31'h438383f8;
      5'd23: warm_row = 31'h070707ff;
      5'd24: warm_row = 31'h0e0e0ffe;
      5'd25: warm_row = 31'h1c1c1ffc;
      5'd26: warm_row = 31'h38383ff8;
      5'd27: warm_row = 31'h70707ff0;
      5'd28: warm_row = 31'h60e0ffef;
      5'd29: warm_row = 31'h41c1ffd1;
      default: warm_row = 31'h0383ffad;
    endcase
  endfunction

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      x2_start[k] = ^(warm_row(5'(k)) & c_init);
    end
  end

endmodule
