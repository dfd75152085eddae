// ============================================================================
// aic_spine_input.sv : RE stream port and configuration registers
// ============================================================================
module aic_spine_input
  import aic_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset,

  // RE stream
  input  logic [175:0]     re_tdata,
  input  logic             re_tuser,
  input  logic             re_tlast,
  input  logic             re_tvalid,
  output logic             re_tready,

  // Slot state and lane status
  input  logic             config_open,
  input  logic             data_open,
  input  logic             lanes_ready,
  input  logic             lanes_idle,
  input  logic [2:0]       free_entries,
  output logic             last_taken,

  // Beat in the port register
  output logic             beat_valid,
  output logic             beat_config,
  output logic             beat_last,
  output logic [15:0]      beat_index,
  output logic [159:0]     beat_samples,

  // Forwarded lane registers
  output logic             forward_valid,
  output logic [3:0]       forward_mask,
  output logic [3:0]       forward_index,
  output logic [31:0]      forward_value,

  // Registers held in the top
  output logic [3:0][3:0]  qm,
  output logic [3:0][30:0] x2_start,
  output logic [9:0]       ack_re_1bit,
  output logic [9:0]       ack_re_2bit,
  output logic [3:0][31:0] runs
);

  // --------------------------------------------------------------------------
  // Port registers and ready
  // --------------------------------------------------------------------------

  logic [175:0] beat_data;
  logic         taken;
  logic         cleared;
  logic         room;
  logic         phase_ready;

  assign taken      = re_tvalid && re_tready;
  assign last_taken = taken && !re_tuser && re_tlast;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    beat_data   <= re_tdata;
    beat_config <= re_tuser;
    beat_last   <= re_tlast;
  end

  assign beat_index   = beat_data[175:160];
  assign beat_samples = beat_data[159:0];

  // The lanes hold in_ready low through reset and their bank clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      cleared <= 1'b0;
    end else if (lanes_ready) begin
      cleared <= 1'b1;
    end
  end

  // Configuration packets
  logic       packet_open;
  logic       data_started;
  logic [3:0] settle;
  logic       stop;

  assign data_started = data_open || (config_open && beat_valid && !beat_config);

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open <= 1'b0;
    end else if (beat_valid && beat_config && config_open) begin
      packet_open <= !beat_last;
    end else if (data_started) begin
      packet_open <= 1'b0;
    end
  end

  // A lane recomputes its stream bases for up to 12 cycles after a
  // configuration beat. The first data beat is held back until then to avoid
  // a stall in the data phase.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
    end else if (!lanes_idle) begin
      settle <= 4'd12;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  assign room = (free_entries >= (beat_valid ? 3'd3 : 3'd2));

  always_comb begin
    phase_ready = 1'b0;
    if (config_open && beat_valid) begin
      phase_ready = !beat_last;
    end else if (config_open) begin
      phase_ready = packet_open || (lanes_idle && lanes_ready && (settle == 4'd0));
    end else if (data_open) begin
      phase_ready = !(beat_valid && !beat_config && beat_last);
    end
  end

  // The port closes right after the last beat of a packet or of a slot. A
  // configuration beat inside the data phase is ignored and closes nothing.
  assign stop = taken && re_tlast && (!re_tuser || !data_started);

  always_ff @(posedge clk) begin
    if (reset) begin
      re_tready <= 1'b0;
    end else begin
      re_tready <= rst_n && cleared && room && phase_ready && !stop;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration parser
  // --------------------------------------------------------------------------

  logic        config_write;
  logic [3:0]  target;
  logic [3:0]  index;
  logic [31:0] value;
  logic        layer_target;
  logic        common_target;

  logic [30:0] value_x2_start;

  assign config_write  = beat_valid && beat_config && config_open;
  assign target        = beat_data[171:168];
  assign index         = beat_data[163:160];
  assign value         = beat_data[31:0];
  assign layer_target  = (beat_data[175:172] == 4'd0) && (beat_data[167:164] == 4'd0) && (target < 4'd4);
  assign common_target = (beat_data[175:172] == 4'd0) && (beat_data[167:164] == 4'd0) && (target == TARGET_COMMON);

  // C_INIT is kept as the x2 state after the warm-up.
  aic_spine_gold_warmup u_warmup (
    .c_init   (value[30:0]),
    .x2_start (value_x2_start)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      qm          <= {4{4'd2}};
      x2_start    <= '0;
      ack_re_1bit <= '0;
      ack_re_2bit <= '0;
      runs        <= '0;
    end else if (config_write) begin
      if (layer_target && (index == REG_QM)) begin
        qm[target[1:0]] <= value[3:0];
      end
      if (layer_target && (index == REG_C_INIT)) begin
        x2_start[target[1:0]] <= value_x2_start;
      end
      if (common_target && (index == REG_ACK_RE_1BIT)) begin
        ack_re_1bit <= value[9:0];
      end
      if (common_target && (index == REG_ACK_RE_2BIT)) begin
        ack_re_2bit <= value[9:0];
      end
      if (common_target && (index[3:2] == REG_RUN0[3:2])) begin
        runs[index[1:0]] <= value;
      end
    end
  end

  // Lane registers, and N_RE to every lane
  always_comb begin
    forward_valid = 1'b0;
    forward_mask  = 4'b0000;
    forward_index = index;
    forward_value = value;
    if (layer_target && (index <= REG_FILLER_LEN)) begin
      forward_valid = config_write;
      forward_mask  = 4'b0001 << target[1:0];
    end else if (common_target && (index == REG_COMMON_N_RE)) begin
      forward_valid = config_write;
      forward_mask  = 4'b1111;
      forward_index = REG_N_RE;
    end
  end

endmodule
