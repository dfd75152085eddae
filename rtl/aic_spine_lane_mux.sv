// ============================================================================
// aic_spine_lane_mux.sv : beat queue and lane input registers
// ============================================================================
module aic_spine_lane_mux
  import aic_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // Beat sources, never two in one cycle
  input  logic                forward_valid,
  input  logic [3:0]          forward_mask,
  input  logic [3:0]          forward_index,
  input  logic [31:0]         forward_value,
  input  logic                data_valid,
  input  logic [15:0]         data_index,
  input  logic [159:0]        data_samples,
  input  logic [3:0][7:0]     data_bits,
  input  logic                replay_valid,
  input  logic [15:0]         replay_index,
  input  logic [3:0][39:0]    replay_samples,
  input  logic [3:0][7:0]     replay_bits,
  input  logic                release_valid,

  // Queue status
  output logic [2:0]          free_entries,
  output logic                lanes_ready,
  output logic                lanes_idle,

  // Lane inputs
  output logic [3:0]          in_valid,
  output logic [3:0][1:0]     in_kind,
  output logic [3:0][63:0]    in_data,
  input  logic [3:0]          in_ready
);

  // Four entries keep the data phase and a step-1 rerun at one beat a cycle.
  // The pointers wrap by overflow, and the depth must stay a power of two.
  localparam int DEPTH         = 4;
  localparam int POINTER_BITS  = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Queue entry
  // --------------------------------------------------------------------------

  logic               write;
  logic [1:0]         write_kind;
  logic [3:0]         write_mask;
  logic [15:0]        write_common;
  logic [3:0][47:0]   write_lane;

  always_comb begin
    write        = forward_valid || data_valid || replay_valid || release_valid;
    write_kind   = KIND_RELEASE;
    write_mask   = 4'b1111;
    write_common = '0;
    write_lane   = '0;
    if (forward_valid) begin
      write_kind = KIND_CONFIG;
      write_mask = forward_mask;
      for (int n = 0; n < LAYERS; n++) begin
        write_lane[n] = {forward_index, 12'd0, forward_value};
      end
    end else if (data_valid) begin
      write_kind   = KIND_DATA;
      write_common = data_index;
      for (int n = 0; n < LAYERS; n++) begin
        write_lane[n] = {data_bits[n], data_samples[40*n +: 40]};
      end
    end else if (replay_valid) begin
      write_kind   = KIND_REPLAY;
      write_common = replay_index;
      for (int n = 0; n < LAYERS; n++) begin
        write_lane[n] = {replay_bits[n], replay_samples[n]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  logic [1:0]       entry_kind   [DEPTH];
  logic [3:0]       entry_mask   [DEPTH];
  logic [15:0]      entry_common [DEPTH];
  logic [3:0][47:0] entry_lane   [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [2:0]              count;
  logic             all_free;
  logic             issue;

  assign all_free     = &(~in_valid | in_ready);
  assign issue        = all_free && (count != 3'd0);
  assign free_entries = 3'(DEPTH) - count;
  assign lanes_ready  = &in_ready;
  assign lanes_idle   = (count == 3'd0) && (in_valid == 4'b0000);

  always_ff @(posedge clk) begin
    if (write) begin
      entry_kind[write_pointer]   <= write_kind;
      entry_mask[write_pointer]   <= write_mask;
      entry_common[write_pointer] <= write_common;
      entry_lane[write_pointer]   <= write_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 3'(write) - 3'(issue);
    end
  end

  // --------------------------------------------------------------------------
  // Lane input registers
  // --------------------------------------------------------------------------

  logic [1:0]       head_kind;
  logic [3:0]       head_mask;
  logic [15:0]      head_common;
  logic [3:0][47:0] head_lane;
  logic [3:0][63:0] head_data;

  assign head_kind   = entry_kind[read_pointer];
  assign head_mask   = entry_mask[read_pointer];
  assign head_common = entry_common[read_pointer];
  assign head_lane   = entry_lane[read_pointer];

  for (genvar n = 0; n < LAYERS; n++) begin : g_lane
    assign head_data[n] = {head_lane[n][47:40], head_common, head_lane[n][39:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 4'b0000;
    end else if (issue) begin
      in_valid <= head_mask;
    end else begin
      in_valid <= in_valid & ~in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      in_kind <= {4{head_kind}};
      in_data <= head_data;
    end
  end

endmodule
