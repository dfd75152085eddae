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

  import aic_pkg::*;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic spine_rst_n;
  logic reset;

  always_ff @(posedge clk) begin
    spine_rst_n <= rst_n;
  end

  assign reset = !spine_rst_n;

  // --------------------------------------------------------------------------
  // Stream input and configuration
  // --------------------------------------------------------------------------

  logic             config_open;
  logic             data_open;
  logic             lanes_ready;
  logic             lanes_idle;
  logic [2:0]       free_entries;
  logic             last_taken;
  logic             beat_valid;
  logic             beat_config;
  logic             beat_last;
  logic [15:0]      beat_index;
  logic [159:0]     beat_samples;
  logic             forward_valid;
  logic [3:0]       forward_mask;
  logic [3:0]       forward_index;
  logic [31:0]      forward_value;
  logic [3:0][3:0]  qm;
  logic [3:0][30:0] x2_start;
  logic [9:0]       ack_re_1bit;
  logic [9:0]       ack_re_2bit;
  logic [3:0][31:0] runs;

  aic_spine_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset          (reset),
    .re_tdata       (re_tdata),
    .re_tuser       (re_tuser),
    .re_tlast       (re_tlast),
    .re_tvalid      (re_tvalid),
    .re_tready      (re_tready),
    .config_open    (config_open),
    .data_open      (data_open),
    .lanes_ready    (lanes_ready),
    .lanes_idle     (lanes_idle),
    .free_entries   (free_entries),
    .last_taken     (last_taken),
    .beat_valid     (beat_valid),
    .beat_config    (beat_config),
    .beat_last      (beat_last),
    .beat_index     (beat_index),
    .beat_samples   (beat_samples),
    .forward_valid  (forward_valid),
    .forward_mask   (forward_mask),
    .forward_index  (forward_index),
    .forward_value  (forward_value),
    .qm             (qm),
    .x2_start       (x2_start),
    .ack_re_1bit    (ack_re_1bit),
    .ack_re_2bit    (ack_re_2bit),
    .runs           (runs)
  );

  // --------------------------------------------------------------------------
  // Matcher and scramblers, shared by the data phase and the rerun
  // --------------------------------------------------------------------------

  logic            restart;
  logic            rerun_open;
  logic            rerun_step;
  logic [15:0]     rerun_index;
  logic            data_step;
  logic            step;
  logic [15:0]     index;
  logic            matcher_active;
  logic            hit;
  logic [1:0]      hit_run;
  logic [7:0]      hold_word;
  logic [1:0]      hold_slot;
  logic [3:0][7:0] scrambler_bits;

  assign data_step = beat_valid && !beat_config && (config_open || data_open);
  assign step      = data_step || rerun_step;
  assign index     = rerun_open ? rerun_index : beat_index;

  aic_spine_matcher u_matcher (
    .clk        (clk),
    .reset      (reset),
    .restart    (restart),
    .step       (step),
    .index      (index),
    .runs       (runs),
    .active     (matcher_active),
    .hit        (hit),
    .hit_run    (hit_run),
    .word       (hold_word),
    .slot       (hold_slot)
  );

  for (genvar n = 0; n < LAYERS; n++) begin : g_scrambler
    aic_spine_scrambler u_scrambler (
      .clk      (clk),
      .reset    (reset),
      .restart  (restart),
      .x2_start (x2_start[n]),
      .advance  (step),
      .qm       (qm[n]),
      .bits     (scrambler_bits[n])
    );
  end

  // --------------------------------------------------------------------------
  // Hold store
  // --------------------------------------------------------------------------

  logic             flush;
  logic [3:0][39:0] held_samples;

  for (genvar n = 0; n < LAYERS; n++) begin : g_hold
    aic_spine_hold u_hold (
      .clk           (clk),
      .reset         (reset),
      .write         (data_step && hit),
      .flush         (flush),
      .write_word    (hold_word),
      .write_slot    (hold_slot),
      .write_sample  (beat_samples[40*n +: 40]),
      .read          (rerun_open && hit),
      .read_word     (hold_word),
      .read_slot     (hold_slot),
      .read_sample   (held_samples[n])
    );
  end

  // --------------------------------------------------------------------------
  // ACK unit and rerun
  // --------------------------------------------------------------------------

  logic            cancel_clear;
  logic            report_start;
  logic            release_valid;
  logic            hit_ack;
  logic [1:0]      ack_bits;
  logic            ack_repeat;
  logic            rerun_busy;
  logic [3:0]      cancel_busy;
  logic            report_busy;
  logic [3:0]      lane_last;
  logic            replay_valid;
  logic [15:0]     replay_index;
  logic [3:0][7:0] replay_bits;
  logic            cancel_valid;
  logic [3:0]      cancel_b0;
  logic [3:0]      cancel_b1;

  aic_spine_ack u_ack (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset          (reset),
    .ack_data       (ack_data),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .last_taken     (last_taken),
    .beat_valid     (beat_valid),
    .beat_config    (beat_config),
    .beat_last      (beat_last),
    .runs           (runs),
    .ack_re_1bit    (ack_re_1bit),
    .ack_re_2bit    (ack_re_2bit),
    .config_open    (config_open),
    .data_open      (data_open),
    .flush          (flush),
    .restart        (restart),
    .rerun_open     (rerun_open),
    .cancel_clear   (cancel_clear),
    .report_start   (report_start),
    .release_valid  (release_valid),
    .matcher_active (matcher_active),
    .hit            (hit),
    .hit_run        (hit_run),
    .hit_ack        (hit_ack),
    .ack_bits       (ack_bits),
    .ack_repeat     (ack_repeat),
    .rerun_busy     (rerun_busy),
    .cancel_busy    (cancel_busy != 4'b0000),
    .report_busy    (report_busy),
    .free_entries   (free_entries),
    .lane_last      (lane_last)
  );

  aic_spine_rerun u_rerun (
    .clk            (clk),
    .reset          (reset),
    .restart        (restart),
    .rerun_open     (rerun_open),
    .matcher_active (matcher_active),
    .hit            (hit),
    .hit_ack        (hit_ack),
    .ack_bits       (ack_bits),
    .ack_repeat     (ack_repeat),
    .scrambler_bits (scrambler_bits),
    .free_entries   (free_entries),
    .step           (rerun_step),
    .index          (rerun_index),
    .busy           (rerun_busy),
    .replay_valid   (replay_valid),
    .replay_index   (replay_index),
    .replay_bits    (replay_bits),
    .cancel_valid   (cancel_valid),
    .cancel_b0      (cancel_b0),
    .cancel_b1      (cancel_b1)
  );

  // --------------------------------------------------------------------------
  // Cancellers and residual report
  // --------------------------------------------------------------------------

  logic [3:0][31:0] power;

  for (genvar n = 0; n < LAYERS; n++) begin : g_canceller
    aic_spine_canceller u_canceller (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .clear    (cancel_clear),
      .valid    (cancel_valid),
      .sample   (held_samples[n][31:0]),
      .b0       (cancel_b0[n]),
      .b1       (cancel_b1[n]),
      .qm       (qm[n]),
      .power    (power[n]),
      .busy     (cancel_busy[n])
    );
  end

  aic_spine_residual u_residual (
    .clk        (clk),
    .reset      (reset),
    .start      (report_start),
    .power      (power),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready)
  );

  assign report_busy = res_tvalid;

  // --------------------------------------------------------------------------
  // Lane beats
  // --------------------------------------------------------------------------

  logic [3:0]       in_valid;
  logic [3:0][1:0]  in_kind;
  logic [3:0][63:0] in_data;
  logic [3:0]       in_ready;

  aic_spine_lane_mux u_lane_mux (
    .clk            (clk),
    .reset          (reset),
    .forward_valid  (forward_valid),
    .forward_mask   (forward_mask),
    .forward_index  (forward_index),
    .forward_value  (forward_value),
    .data_valid     (data_step && !hit),
    .data_index     (beat_index),
    .data_samples   (beat_samples),
    .data_bits      (scrambler_bits),
    .replay_valid   (replay_valid),
    .replay_index   (replay_index),
    .replay_samples (held_samples),
    .replay_bits    (replay_bits),
    .release_valid  (release_valid),
    .free_entries   (free_entries),
    .lanes_ready    (lanes_ready),
    .lanes_idle     (lanes_idle),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_data        (in_data),
    .in_ready       (in_ready)
  );

  // --------------------------------------------------------------------------
  // Lanes and LLR links
  // --------------------------------------------------------------------------

  logic [3:0]         lane_avail;
  logic [3:0]         lane_valid;
  logic [3:0]         lane_llr_last;
  logic [3:0][127:0]  lane_data;
  logic [3:0]         lane_start;
  logic [3:0]         lane_credit;
  logic [3:0]         port_avail;
  logic [3:0]         port_valid;
  logic [3:0]         port_last;
  logic [3:0][127:0]  port_data;
  logic [3:0]         port_start;
  logic [3:0]         port_credit;
  logic [15:0]        lane_scan_in;
  logic [15:0]        lane_scan_out;
  logic [15:0]        scan_out_q;

  assign port_start  = {llr3_start, llr2_start, llr1_start, llr0_start};
  assign port_credit = {llr3_credit, llr2_credit, llr1_credit, llr0_credit};

  for (genvar n = 0; n < LAYERS; n++) begin : g_link
    aic_spine_llr_link u_link (
      .clk         (clk),
      .reset       (reset),
      .lane_avail  (lane_avail[n]),
      .lane_valid  (lane_valid[n]),
      .lane_last   (lane_llr_last[n]),
      .lane_data   (lane_data[n]),
      .lane_start  (lane_start[n]),
      .lane_credit (lane_credit[n]),
      .llr_avail   (port_avail[n]),
      .llr_valid   (port_valid[n]),
      .llr_last    (port_last[n]),
      .llr_data    (port_data[n]),
      .llr_start   (port_start[n]),
      .llr_credit  (port_credit[n]),
      .last_beat   (lane_last[n])
    );
  end

  assign llr0_avail = port_avail[0];
  assign llr0_valid = port_valid[0];
  assign llr0_last  = port_last[0];
  assign llr0_data  = port_data[0];
  assign llr1_avail = port_avail[1];
  assign llr1_valid = port_valid[1];
  assign llr1_last  = port_last[1];
  assign llr1_data  = port_data[1];
  assign llr2_avail = port_avail[2];
  assign llr2_valid = port_valid[2];
  assign llr2_last  = port_last[2];
  assign llr2_data  = port_data[2];
  assign llr3_avail = port_avail[3];
  assign llr3_valid = port_valid[3];
  assign llr3_last  = port_last[3];
  assign llr3_data  = port_data[3];

  // Scan boundary flops, one on each side of every lane chain
  always_ff @(posedge clk) begin
    lane_scan_in <= scan_in[15:0];
    scan_out_q   <= lane_scan_out;
  end

  assign scan_out = {4'd0, scan_out_q};

  aic_lane u_lane0 (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .in_valid   (in_valid[0]),
    .in_kind    (in_kind[0]),
    .in_data    (in_data[0]),
    .in_ready   (in_ready[0]),
    .llr_avail  (lane_avail[0]),
    .llr_valid  (lane_valid[0]),
    .llr_last   (lane_llr_last[0]),
    .llr_data   (lane_data[0]),
    .llr_start  (lane_start[0]),
    .llr_credit (lane_credit[0]),
    .scan_in    (lane_scan_in[3:0]),
    .scan_en    (scan_en),
    .scan_out   (lane_scan_out[3:0])
  );

  aic_lane u_lane1 (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .in_valid   (in_valid[1]),
    .in_kind    (in_kind[1]),
    .in_data    (in_data[1]),
    .in_ready   (in_ready[1]),
    .llr_avail  (lane_avail[1]),
    .llr_valid  (lane_valid[1]),
    .llr_last   (lane_llr_last[1]),
    .llr_data   (lane_data[1]),
    .llr_start  (lane_start[1]),
    .llr_credit (lane_credit[1]),
    .scan_in    (lane_scan_in[7:4]),
    .scan_en    (scan_en),
    .scan_out   (lane_scan_out[7:4])
  );

  aic_lane u_lane2 (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .in_valid   (in_valid[2]),
    .in_kind    (in_kind[2]),
    .in_data    (in_data[2]),
    .in_ready   (in_ready[2]),
    .llr_avail  (lane_avail[2]),
    .llr_valid  (lane_valid[2]),
    .llr_last   (lane_llr_last[2]),
    .llr_data   (lane_data[2]),
    .llr_start  (lane_start[2]),
    .llr_credit (lane_credit[2]),
    .scan_in    (lane_scan_in[11:8]),
    .scan_en    (scan_en),
    .scan_out   (lane_scan_out[11:8])
  );

  aic_lane u_lane3 (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .in_valid   (in_valid[3]),
    .in_kind    (in_kind[3]),
    .in_data    (in_data[3]),
    .in_ready   (in_ready[3]),
    .llr_avail  (lane_avail[3]),
    .llr_valid  (lane_valid[3]),
    .llr_last   (lane_llr_last[3]),
    .llr_data   (lane_data[3]),
    .llr_start  (lane_start[3]),
    .llr_credit (lane_credit[3]),
    .scan_in    (lane_scan_in[15:12]),
    .scan_en    (scan_en),
    .scan_out   (lane_scan_out[15:12])
  );

endmodule
