// Bergamot-RDO block top: TS against DCT decision per transform block and winner residual stream.
module bergamot_rdo #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // The flow stitches the scan chains into scan_in after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,
  input  logic         in_valid,
  input  logic [95:0]  in_data,
  output logic         in_ready,
  output logic         rec_valid,
  output logic [47:0]  rec_data,
  output logic         res_valid,
  output logic [51:0]  res_data,
  input  logic         res_ready,
  input  logic [255:0] pt_in_data,
  input  logic [7:0]   pt_in_side,
  output logic [255:0] pt_out_data,
  output logic [7:0]   pt_out_side
);

  // SCAN
  // Tied low until the flow stitches the chains and connects scan_out
  assign scan_out = 8'd0;

  // RESET
  logic ready_rst_n;
  logic core_rst_n;

  rdo_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .ready_rst_n (ready_rst_n),
    .rst_n       (core_rst_n)
  );

  // BEAT STREAM
  logic        beat_valid;
  logic [43:0] beat_residual;
  logic [39:0] beat_source;
  logic [3:0]  beat_index;
  logic [1:0]  beat_pred;
  logic [1:0]  beat_region;
  logic        beat_size;
  logic        beat_dir;
  logic [1:0]  beat_seq;
  logic        beat_cu_first;
  logic        beat_cu_single;
  logic        beat_frame_flag;
  logic        beat_cfg_flag;

  // CONFIGURATION
  logic          cfg_write;
  logic [7:0]    cfg_addr;
  logic [63:0]   cfg_data;
  logic [31:0]   quant_ts;
  logic [31:0]   quant_dct4;
  logic [31:0]   quant_dct8;
  logic [15:0]   lambda;
  logic [48:0]   gate_cfg;
  logic          inject_armed;
  logic          inject_taken;
  logic [2047:0] tables;

  // GATE
  logic       gate_valid;
  logic [1:0] gate_seq;
  logic       gate_size;
  logic [3:0] gate_ts_live;
  logic [3:0] gate_dct_live;

  // TS PATH
  logic         ts_wr_valid;
  logic [1:0]   ts_wr_seq;
  logic [2:0]   ts_wr_y;
  logic [2:0]   ts_wr_x0;
  logic [15:0]  ts_wr_bins;
  logic         ts_dist_valid;
  logic [1:0]   ts_dist_seq;
  logic [119:0] ts_dist;

  // DCT PATH
  logic [1:0]   transpose_free;
  logic         dct_wr_valid;
  logic         dct_wr_slot;
  logic [2:0]   dct_wr_x;
  logic [2:0]   dct_wr_y0;
  logic [15:0]  dct_wr_bins;
  logic         dct_done_valid;
  logic [1:0]   dct_done_seq;
  logic         dct_dist_valid;
  logic [1:0]   dct_dist_seq;
  logic [119:0] dct_dist;

  // RATES
  logic        ts_slot_free;
  logic [1:0]  dct_slot_free;
  logic        rate_valid;
  logic        rate_path;
  logic [1:0]  rate_seq;
  logic [55:0] rate_tb;

  // DECISION AND TILE BUFFER
  logic       win_valid;
  logic [1:0] win_pred;
  logic       set_ready;

  rdo_input u_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ready_rst_n     (ready_rst_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .ts_slot_free    (ts_slot_free),
    .transpose_free  (transpose_free),
    .set_ready       (set_ready),
    .rec_valid       (rec_valid),
    .beat_valid      (beat_valid),
    .beat_residual   (beat_residual),
    .beat_source     (beat_source),
    .beat_index      (beat_index),
    .beat_pred       (beat_pred),
    .beat_region     (beat_region),
    .beat_size       (beat_size),
    .beat_dir        (beat_dir),
    .beat_seq        (beat_seq),
    .beat_cu_first   (beat_cu_first),
    .beat_cu_single  (beat_cu_single),
    .beat_frame_flag (beat_frame_flag),
    .beat_cfg_flag   (beat_cfg_flag),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  rdo_config u_config (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .inject_taken (inject_taken),
    .quant_ts     (quant_ts),
    .quant_dct4   (quant_dct4),
    .quant_dct8   (quant_dct8),
    .lambda       (lambda),
    .gate_cfg     (gate_cfg),
    .inject_armed (inject_armed),
    .tables       (tables)
  );

  rdo_stats u_stats (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_source   (beat_source),
    .beat_index    (beat_index),
    .beat_size     (beat_size),
    .beat_pred     (beat_pred),
    .beat_seq      (beat_seq),
    .gate_cfg      (gate_cfg),
    .gate_valid    (gate_valid),
    .gate_seq      (gate_seq),
    .gate_size     (gate_size),
    .gate_ts_live  (gate_ts_live),
    .gate_dct_live (gate_dct_live)
  );

  rdo_ts_path u_ts_path (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_residual (beat_residual),
    .beat_index    (beat_index),
    .beat_size     (beat_size),
    .beat_pred     (beat_pred),
    .beat_dir      (beat_dir),
    .beat_seq      (beat_seq),
    .quant_ts      (quant_ts),
    .ts_wr_valid   (ts_wr_valid),
    .ts_wr_seq     (ts_wr_seq),
    .ts_wr_y       (ts_wr_y),
    .ts_wr_x0      (ts_wr_x0),
    .ts_wr_bins    (ts_wr_bins),
    .ts_dist_valid (ts_dist_valid),
    .ts_dist_seq   (ts_dist_seq),
    .ts_dist       (ts_dist)
  );

  rdo_dct_path u_dct_path (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_residual  (beat_residual),
    .beat_index     (beat_index),
    .beat_size      (beat_size),
    .beat_seq       (beat_seq),
    .quant_dct4     (quant_dct4),
    .quant_dct8     (quant_dct8),
    .gate_valid     (gate_valid),
    .gate_seq       (gate_seq),
    .gate_dct_live  (gate_dct_live),
    .dct_slot_free  (dct_slot_free),
    .transpose_free (transpose_free),
    .dct_wr_valid   (dct_wr_valid),
    .dct_wr_slot    (dct_wr_slot),
    .dct_wr_x       (dct_wr_x),
    .dct_wr_y0      (dct_wr_y0),
    .dct_wr_bins    (dct_wr_bins),
    .dct_done_valid (dct_done_valid),
    .dct_done_seq   (dct_done_seq),
    .dct_dist_valid (dct_dist_valid),
    .dct_dist_seq   (dct_dist_seq),
    .dct_dist       (dct_dist)
  );

  rdo_rate_est #(
    .LANES (LANES)
  ) u_rate_est (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tables         (tables),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_seq       (beat_seq),
    .ts_wr_valid    (ts_wr_valid),
    .ts_wr_seq      (ts_wr_seq),
    .ts_wr_y        (ts_wr_y),
    .ts_wr_x0       (ts_wr_x0),
    .ts_wr_bins     (ts_wr_bins),
    .dct_wr_valid   (dct_wr_valid),
    .dct_wr_slot    (dct_wr_slot),
    .dct_wr_x       (dct_wr_x),
    .dct_wr_y0      (dct_wr_y0),
    .dct_wr_bins    (dct_wr_bins),
    .gate_valid     (gate_valid),
    .gate_seq       (gate_seq),
    .gate_size      (gate_size),
    .gate_ts_live   (gate_ts_live),
    .gate_dct_live  (gate_dct_live),
    .dct_done_valid (dct_done_valid),
    .dct_done_seq   (dct_done_seq),
    .ts_slot_free   (ts_slot_free),
    .dct_slot_free  (dct_slot_free),
    .rate_valid     (rate_valid),
    .rate_path      (rate_path),
    .rate_seq       (rate_seq),
    .rate_tb        (rate_tb)
  );

  rdo_decide u_decide (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_seq        (beat_seq),
    .beat_pred       (beat_pred),
    .beat_region     (beat_region),
    .beat_size       (beat_size),
    .beat_dir        (beat_dir),
    .beat_frame_flag (beat_frame_flag),
    .beat_cfg_flag   (beat_cfg_flag),
    .gate_valid      (gate_valid),
    .gate_seq        (gate_seq),
    .gate_ts_live    (gate_ts_live),
    .gate_dct_live   (gate_dct_live),
    .ts_dist_valid   (ts_dist_valid),
    .ts_dist_seq     (ts_dist_seq),
    .ts_dist         (ts_dist),
    .dct_dist_valid  (dct_dist_valid),
    .dct_dist_seq    (dct_dist_seq),
    .dct_dist        (dct_dist),
    .rate_valid      (rate_valid),
    .rate_path       (rate_path),
    .rate_seq        (rate_seq),
    .rate_tb         (rate_tb),
    .lambda          (lambda),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .win_valid       (win_valid),
    .win_pred        (win_pred)
  );

  rdo_tile_buf u_tile_buf (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_residual  (beat_residual),
    .beat_index     (beat_index),
    .beat_pred      (beat_pred),
    .beat_region    (beat_region),
    .beat_cu_first  (beat_cu_first),
    .beat_cu_single (beat_cu_single),
    .inject_armed   (inject_armed),
    .win_valid      (win_valid),
    .win_pred       (win_pred),
    .res_ready      (res_ready),
    .set_ready      (set_ready),
    .inject_taken   (inject_taken),
    .res_valid      (res_valid),
    .res_data       (res_data)
  );

  rdo_passthru u_passthru (
    .clk      (clk),
    .in_data  (pt_in_data),
    .in_side  (pt_in_side),
    .out_data (pt_out_data),
    .out_side (pt_out_side)
  );

endmodule
