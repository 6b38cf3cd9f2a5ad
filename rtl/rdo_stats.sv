// Statistics per TB on the source samples and the gate of the TS and DCT paths.
module rdo_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [39:0] beat_source,
  input  logic [3:0]  beat_index,
  input  logic        beat_size,
  input  logic [1:0]  beat_pred,
  input  logic [1:0]  beat_seq,
  input  logic [48:0] gate_cfg,
  output logic        gate_valid,
  output logic [1:0]  gate_seq,
  output logic        gate_size,
  output logic [3:0]  gate_ts_live,
  output logic [3:0]  gate_dct_live
);

  logic [2:0]  distinct_threshold;
  logic [9:0]  step_threshold;
  logic [6:0]  edge_threshold;
  logic [11:0] gradient_threshold_4x4;
  logic [16:0] gradient_threshold_8x8;

  assign distinct_threshold = gate_cfg[2:0];
  assign step_threshold = gate_cfg[12:3];
  assign edge_threshold = gate_cfg[19:13];
  assign gradient_threshold_4x4 = gate_cfg[31:20];
  assign gradient_threshold_8x8 = gate_cfg[48:32];

  // This unit has no clock gate; the test enable is part of its common port set
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // BEAT POSITION

  logic [9:0] sample [4];
  logic [9:0] sample_previous [4];                // beat before, in a candidate the same row
  logic [9:0] sample_up [4];                      // two beats before, the row above
  logic [1:0] beat_tb;
  logic       beat_first;                         // first beat of its TB
  logic       beat_left_edge;                     // x0 starts a TB
  logic       beat_top_edge;                      // y starts a TB

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample[i] = beat_source[10*i +: 10];
    end
    beat_tb = beat_size ? 2'd0 : {beat_index[3], beat_index[0]};
    beat_first = beat_size ? beat_index == 4'd0 : beat_index[2:1] == 2'd0;
    beat_left_edge = !beat_index[0] || !beat_size;
    beat_top_edge = beat_index[3:1] == 3'd0 || (!beat_size && beat_index[3:1] == 3'd4);
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int i = 0; i < 4; i++) begin
        sample_previous[i] <= sample[i];
        sample_up[i] <= sample_previous[i];
      end
    end
  end

  // NEIGHBOR PAIRS

  // Pairs 0 to 3 are horizontal (pair 0 with the previous beat), 4 to 7 vertical
  logic [9:0] pair_first [8];
  logic [9:0] pair_second [8];
  logic [7:0] pair_inside;
  logic [9:0] pair_difference [8];
  logic [7:0] pair_sharp;
  logic signed [11:0] pair_step_up [8];           // difference minus the step, less one
  logic signed [11:0] pair_step_down [8];

  always_comb begin
    pair_first[0] = sample_previous[3];
    pair_second[0] = sample[0];
    pair_inside[0] = !beat_left_edge;
    for (int i = 1; i < 4; i++) begin
      pair_first[i] = sample[i-1];
      pair_second[i] = sample[i];
      pair_inside[i] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      pair_first[4+i] = sample_up[i];
      pair_second[4+i] = sample[i];
      pair_inside[4+i] = !beat_top_edge;
    end
    // A pair is sharp when either difference minus the step, less one, is not negative
    for (int p = 0; p < 8; p++) begin
      pair_step_up[p] = $signed({2'b00, pair_first[p]}) - $signed({2'b00, pair_second[p]})
                      - $signed({2'b00, step_threshold}) - 12'sd1;
      pair_step_down[p] = $signed({2'b00, pair_second[p]}) - $signed({2'b00, pair_first[p]})
                        - $signed({2'b00, step_threshold}) - 12'sd1;
      if (!pair_inside[p]) begin
        pair_difference[p] = 10'd0;
      end else if (pair_first[p] > pair_second[p]) begin
        pair_difference[p] = pair_first[p] - pair_second[p];
      end else begin
        pair_difference[p] = pair_second[p] - pair_first[p];
      end
      pair_sharp[p] = pair_inside[p] && (pair_step_up[p][11] == 1'b0 || pair_step_down[p][11] == 1'b0);
    end
  end

  // DISTINCT VALUES

  // Two sets of up to eight values: the left TB column (and the 8x8 TB) and the right one.
  // A new sample is one that matches neither a stored value nor an earlier sample of the
  // beat. The samples are compared in one cycle and inserted in the next; an 8x8 beat is
  // also compared with the previous beat, whose new values are not yet stored.
  logic [9:0]           distinct_value [2][8];
  logic [3:0]           distinct_count [2];
  logic [3:0]           tb_distinct [4];          // distinct values per TB
  logic                 side;
  logic [7:0]           stored_match [4];
  logic [3:0]           previous_match [4];
  logic [3:0]           beat_match [4];

  always_comb begin
    side = !beat_size && beat_index[0];
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 8; p++) begin
        stored_match[j][p] = distinct_value[side][p] == sample[j];
      end
      for (int i = 0; i < 4; i++) begin
        previous_match[j][i] = sample_previous[i] == sample[j];
        beat_match[j][i] = i < j && sample[i] == sample[j];
      end
    end
  end

  logic                 compare_valid;
  logic                 compare_side;
  logic                 compare_first;
  logic                 compare_follows;          // the previous beat filled the same set
  logic [1:0]           compare_tb;
  logic [3:0]           compare_count;            // stored values already compared
  logic [9:0]           compare_sample [4];
  logic [7:0]           compare_stored [4];
  logic [3:0]           compare_previous [4];
  logic [3:0]           compare_beat [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_side <= side;
    compare_first <= beat_first;
    compare_follows <= beat_size && !beat_first;
    compare_tb <= beat_tb;
    if (beat_first || (beat_size && beat_index == 4'd1)) begin
      compare_count <= 4'd0;
    end else begin
      compare_count <= distinct_count[side];
    end
    for (int j = 0; j < 4; j++) begin
      compare_sample[j] <= sample[j];
    end
    for (int i = 0; i < 4; i++) begin
      compare_stored[i] <= stored_match[i];
      compare_previous[i] <= previous_match[i];
      compare_beat[i] <= beat_match[i];
    end
  end

  logic [3:0] insert_new;                         // new samples of the previous insert
  logic [3:0] count_current;
  logic [3:0] sample_new;
  logic [3:0] sample_position [4];
  logic [3:0] count_next;

  always_comb begin
    count_current = compare_first ? 4'd0 : distinct_count[compare_side];
    for (int j = 0; j < 4; j++) begin
      sample_new[j] = !(|compare_beat[j]);
      for (int p = 0; p < 8; p++) begin
        if (p < int'(compare_count) && compare_stored[j][p]) begin
          sample_new[j] = 1'b0;
        end
      end
      if (compare_follows && |(compare_previous[j] & insert_new)) begin
        sample_new[j] = 1'b0;
      end
    end
    sample_position[0] = count_current;
    for (int j = 1; j < 4; j++) begin
      sample_position[j] = sample_position[j-1] + 4'(sample_new[j-1]);
    end
    count_next = sample_position[3] + 4'(sample_new[3]);
    if (count_next > 4'd8) begin
      count_next = 4'd8;
    end
  end

  // The new samples of a beat stay until the next beat, so that a gap inside
  // the candidate does not lose them before the follow-on compare.
  always_ff @(posedge clk) begin
    if (compare_valid) begin
      insert_new <= sample_new;
      distinct_count[compare_side] <= count_next;
      tb_distinct[compare_tb] <= count_next;
      for (int p = 0; p < 8; p++) begin
        for (int j = 0; j < 4; j++) begin
          if (sample_new[j] && int'(sample_position[j]) == p) begin
            distinct_value[compare_side][p] <= compare_sample[j];
          end
        end
      end
    end
  end

  // PAIR REGISTERS

  logic       pair_valid;
  logic [9:0] difference [8];
  logic [7:0] sharp;
  logic [1:0] pair_tb;
  logic       pair_first_beat;
  logic       pair_last;
  logic       pair_size;
  logic       pair_bdpcm;
  logic [1:0] pair_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      difference[i] <= pair_difference[i];
    end
    sharp <= pair_sharp;
    pair_tb <= beat_tb;
    pair_first_beat <= beat_first;
    pair_last <= beat_index == 4'd15;
    pair_size <= beat_size;
    pair_bdpcm <= beat_pred == 2'd3;
    pair_seq <= beat_seq;
  end

  // GRADIENT AND EDGE SUMS

  logic [16:0] gradient [4];
  logic [6:0]  edges [4];
  logic [16:0] gradient_next;
  logic [6:0]  edges_next;

  always_comb begin
    gradient_next = pair_first_beat ? 17'd0 : gradient[pair_tb];
    edges_next = pair_first_beat ? 7'd0 : edges[pair_tb];
    for (int p = 0; p < 8; p++) begin
      gradient_next = gradient_next + 17'(difference[p]);
      edges_next = edges_next + 7'(sharp[p]);
    end
  end

  logic       sum_last;
  logic       sum_size;
  logic       sum_bdpcm;
  logic [1:0] sum_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_last <= 1'b0;
    end else begin
      sum_last <= pair_valid && pair_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      gradient[pair_tb] <= gradient_next;
      edges[pair_tb] <= edges_next;
    end
    sum_size <= pair_size;
    sum_bdpcm <= pair_bdpcm;
    sum_seq <= pair_seq;
  end

  // GATE

  logic [3:0] live_ts;
  logic [3:0] live_dct;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (sum_size && t > 0) begin
        live_ts[t] = 1'b0;
        live_dct[t] = 1'b0;
      end else if (sum_bdpcm || tb_distinct[t] <= {1'b0, distinct_threshold}) begin
        live_ts[t] = 1'b1;
        live_dct[t] = 1'b0;
      end else if (edges[t] < edge_threshold
                   && gradient[t] <= (sum_size ? gradient_threshold_8x8 : 17'(gradient_threshold_4x4))) begin
        live_ts[t] = 1'b0;
        live_dct[t] = 1'b1;
      end else begin
        live_ts[t] = 1'b1;
        live_dct[t] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_valid <= 1'b0;
      gate_seq <= 2'd0;
      gate_size <= 1'b0;
      gate_ts_live <= 4'd0;
      gate_dct_live <= 4'd0;
    end else begin
      gate_valid <= sum_last;
      if (sum_last) begin
        gate_seq <= sum_seq;
        gate_size <= sum_size;
        gate_ts_live <= live_ts;
        gate_dct_live <= live_dct;
      end
    end
  end

endmodule
