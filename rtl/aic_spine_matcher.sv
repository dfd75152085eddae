// ============================================================================
// aic_spine_matcher.sv : reserved-RE runs against the RE index
// ============================================================================
module aic_spine_matcher (
  input  logic            clk,
  input  logic            reset,
  input  logic            restart,
  input  logic            step,
  input  logic [15:0]     index,
  input  logic [3:0][31:0] runs,
  output logic            active,
  output logic            hit,
  output logic [1:0]      hit_run,
  output logic [7:0]      word,
  output logic [1:0]      slot
);

  logic [1:0]  run;
  logic [15:0] next_index;
  logic [9:0]  remaining;

  // Run fields
  logic [3:0][15:0] run_start;
  logic [3:0][9:0]  run_count;
  logic [3:0][15:0] run_step;

  for (genvar i = 0; i < 4; i++) begin : g_run
    assign run_start[i] = runs[i][15:0];
    assign run_count[i] = runs[i][25:16];
    assign run_step[i]  = (runs[i][31:26] == 6'd0) ? 16'd1 : {10'd0, runs[i][31:26]};
  end

  // First run with REs, from the start and after the current run
  logic       first_found;
  logic [1:0] first_run;
  logic       following_found;
  logic [1:0] following_run;

  always_comb begin
    first_found     = 1'b0;
    first_run       = 2'd0;
    following_found = 1'b0;
    following_run   = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (run_count[i] != 10'd0) begin
        first_found = 1'b1;
        first_run   = 2'(i);
        if (2'(i) > run) begin
          following_found = 1'b1;
          following_run   = 2'(i);
        end
      end
    end
  end

  assign hit     = active && step && (index == next_index);
  assign hit_run = run;

  always_ff @(posedge clk) begin
    if (reset) begin
      active     <= 1'b0;
      run        <= 2'd0;
      next_index <= '0;
      remaining  <= '0;
      word       <= '0;
      slot       <= '0;
    end else if (restart) begin
      active     <= first_found;
      run        <= first_run;
      next_index <= run_start[first_run];
      remaining  <= run_count[first_run];
      word       <= '0;
      slot       <= '0;
    end else if (hit) begin
      if (remaining != 10'd1) begin
        next_index <= next_index + run_step[run];
        remaining  <= remaining - 10'd1;
      end else if (following_found) begin
        run        <= following_run;
        next_index <= run_start[following_run];
        remaining  <= run_count[following_run];
      end else begin
        active     <= 1'b0;
      end
      if (slot == 2'd2) begin
        slot <= 2'd0;
        word <= word + 8'd1;
      end else begin
        slot <= slot + 2'd1;
      end
    end
  end

endmodule
