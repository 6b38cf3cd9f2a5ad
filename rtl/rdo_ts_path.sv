// Transform-skip path: quantization, BDPCM differencing and running sum, distortion per TB.
module rdo_ts_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [43:0]  beat_residual,
  input  logic [3:0]   beat_index,
  input  logic         beat_size,
  input  logic [1:0]   beat_pred,
  input  logic         beat_dir,
  input  logic [1:0]   beat_seq,
  input  logic [31:0]  quant_ts,
  output logic         ts_wr_valid,
  output logic [1:0]   ts_wr_seq,
  output logic [2:0]   ts_wr_y,
  output logic [2:0]   ts_wr_x0,
  output logic [15:0]  ts_wr_bins,
  output logic         ts_dist_valid,
  output logic [1:0]   ts_dist_seq,
  output logic [119:0] ts_dist
);

  // Rounding term for a two's complement product: half of the shift for a positive value
  // and half less one for a negative one, so that the arithmetic shift that follows gives
  // the sign times the add-half rounding of the magnitude
  function automatic logic [14:0] rounding_offset(input logic [3:0] shift, input logic negative);
    logic [14:0] offset;
    for (int i = 0; i < 15; i++) begin
      offset[i] = negative ? (i + 1 < int'(shift)) : (i + 1 == int'(shift));
    end
    return offset;
  endfunction

  logic [11:0] quant_scale;
  logic [3:0]  quant_shift;
  logic [11:0] dequant_scale;
  logic [3:0]  dequant_shift;

  assign quant_scale = quant_ts[11:0];
  assign quant_shift = quant_ts[15:12];
  assign dequant_scale = quant_ts[27:16];
  assign dequant_shift = quant_ts[31:28];

  // QUANTIZATION PRODUCTS

  // The scale is split in halves so that each product fits one cycle
  logic signed [10:0] residual [4];
  logic signed [16:0] residual_half [4][2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      residual[i] = beat_residual[11*i +: 11];
      residual_half[i][0] = residual[i] * $signed({1'b0, quant_scale[5:0]});
      residual_half[i][1] = residual[i] * $signed({1'b0, quant_scale[11:6]});
    end
  end

  logic               product_valid;
  logic signed [16:0] product_half [4][2];
  logic [14:0]        product_offset [4];
  logic [43:0]        product_residual;
  logic [3:0]         product_index;
  logic               product_size;
  logic               product_bdpcm;
  logic               product_dir;
  logic [1:0]         product_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 2; j++) begin
        product_half[i][j] <= residual_half[i][j];
      end
      product_offset[i] <= rounding_offset(quant_shift, residual[i][10]);
    end
    product_residual <= beat_residual;
    product_index <= beat_index;
    product_size <= beat_size;
    product_bdpcm <= beat_pred == 2'd3;
    product_dir <= beat_dir;
    product_seq <= beat_seq;
  end

  // LEVELS

  // The clip test looks at the product bits above the shifted window, beside the shifter
  logic [22:0]        level_above;                // bits that set a magnitude of 2048 or more
  logic [22:0]        level_window;               // bits that land in level bits 10 to 0
  logic signed [23:0] quant_product [4];
  logic signed [23:0] quant_shifted [4];
  logic [3:0]         quant_clip;
  logic signed [11:0] quant_level [4];

  always_comb begin
    for (int b = 0; b < 23; b++) begin
      level_above[b] = b >= 11 + int'(quant_shift);
      level_window[b] = b >= int'(quant_shift) && b <= 10 + int'(quant_shift);
    end
    for (int i = 0; i < 4; i++) begin
      quant_product[i] = 24'(product_half[i][0]) + (24'(product_half[i][1]) <<< 6)
                       + 24'($signed({1'b0, product_offset[i]}));
      quant_shifted[i] = quant_product[i] >>> quant_shift;
      if (quant_product[i][23]) begin
        quant_clip[i] = !(&(quant_product[i][22:0] | ~level_above)) || !(|(quant_product[i][22:0] & level_window));
      end else begin
        quant_clip[i] = |(quant_product[i][22:0] & level_above);
      end
      if (quant_clip[i]) begin
        quant_level[i] = quant_product[i][23] ? -12'sd2047 : 12'sd2047;
      end else begin
        quant_level[i] = quant_shifted[i][11:0];
      end
    end
  end

  logic               level_valid;
  logic signed [11:0] level [4];
  logic signed [11:0] level_previous [4];         // beat before, in a candidate the same row
  logic signed [11:0] level_up [4];               // two beats before, the row above
  logic [43:0]        level_residual;
  logic [3:0]         level_index;
  logic               level_size;
  logic               level_bdpcm;
  logic               level_dir;
  logic [1:0]         level_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= product_valid;
    end
  end

  // The neighbor rows move only with valid beats, so gaps inside a candidate keep them
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      level[i] <= quant_level[i];
      if (level_valid) begin
        level_previous[i] <= level[i];
        level_up[i] <= level_previous[i];
      end
    end
    level_residual <= product_residual;
    level_index <= product_index;
    level_size <= product_size;
    level_bdpcm <= product_bdpcm;
    level_dir <= product_dir;
    level_seq <= product_seq;
  end

  // CODED VALUES

  // BDPCM codes the level difference along the direction inside the TB, others the level
  logic               level_left_edge;            // x0 starts a TB
  logic               level_top_edge;             // y starts a TB
  logic signed [11:0] reference [4];
  logic signed [12:0] coded [4];
  logic [3:0]         coded_bin [4];

  always_comb begin
    level_left_edge = !level_index[0] || !level_size;
    level_top_edge = level_index[3:1] == 3'd0 || (!level_size && level_index[3:1] == 3'd4);
    for (int i = 0; i < 4; i++) begin
      if (!level_bdpcm) begin
        reference[i] = 12'sd0;
      end else if (level_dir) begin
        reference[i] = level_top_edge ? 12'sd0 : level_up[i];
      end else if (i > 0) begin
        reference[i] = level[(i+3)%4];
      end else begin
        reference[i] = level_left_edge ? 12'sd0 : level_previous[3];
      end
      coded[i] = 13'(level[i]) - 13'(reference[i]);
      if (coded[i] > 13'sd15 || coded[i] < -13'sd15) begin
        coded_bin[i] = 4'd15;
      end else if (coded[i][12]) begin
        coded_bin[i] = 4'd0 - coded[i][3:0];
      end else begin
        coded_bin[i] = coded[i][3:0];
      end
    end
  end

  logic signed [12:0] coded_value [4];
  logic [43:0]        coded_residual;
  logic [3:0]         coded_index;
  logic               coded_size;
  logic               coded_bdpcm;
  logic               coded_dir;
  logic [1:0]         coded_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_wr_valid <= 1'b0;
    end else begin
      ts_wr_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    ts_wr_seq <= level_seq;
    ts_wr_y <= level_index[3:1];
    ts_wr_x0 <= {level_index[0], 2'b00};
    ts_wr_bins <= {coded_bin[3], coded_bin[2], coded_bin[1], coded_bin[0]};
    for (int i = 0; i < 4; i++) begin
      coded_value[i] <= coded[i];
    end
    coded_residual <= level_residual;
    coded_index <= level_index;
    coded_size <= level_size;
    coded_bdpcm <= level_bdpcm;
    coded_dir <= level_dir;
    coded_seq <= level_seq;
  end

  // RUNNING SUM

  // The decoder's recursion: each level is recovered as the sum of the differences along
  // the direction, starting from 0 at the TB edge. The sum stays within the 13 bits of a
  // difference because it equals a level.
  logic               coded_left_edge;
  logic               coded_top_edge;
  logic signed [12:0] recovered [4];
  logic signed [12:0] recovered_previous [4];     // two beats before, the row above
  logic signed [12:0] recovered_next [4];
  logic signed [12:0] recovered_start [4];

  always_comb begin
    coded_left_edge = !coded_index[0] || !coded_size;
    coded_top_edge = coded_index[3:1] == 3'd0 || (!coded_size && coded_index[3:1] == 3'd4);
    for (int i = 0; i < 4; i++) begin
      if (!coded_bdpcm) begin
        recovered_start[i] = 13'sd0;
      end else if (coded_dir) begin
        recovered_start[i] = coded_top_edge ? 13'sd0 : recovered_previous[i];
      end else begin
        recovered_start[i] = coded_left_edge ? 13'sd0 : recovered[3];
      end
    end
    recovered_next[0] = recovered_start[0] + coded_value[0];
    if (coded_bdpcm && !coded_dir) begin
      recovered_next[1] = recovered_start[1] + coded_value[0] + coded_value[1];
      recovered_next[2] = recovered_start[2] + coded_value[0] + coded_value[1] + coded_value[2];
      recovered_next[3] = recovered_start[3] + coded_value[0] + coded_value[1] + coded_value[2] + coded_value[3];
    end else begin
      recovered_next[1] = recovered_start[1] + coded_value[1];
      recovered_next[2] = recovered_start[2] + coded_value[2];
      recovered_next[3] = recovered_start[3] + coded_value[3];
    end
  end

  logic        recovered_valid;
  logic [43:0] recovered_residual;
  logic [3:0]  recovered_index;
  logic        recovered_size;
  logic [1:0]  recovered_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recovered_valid <= 1'b0;
    end else begin
      recovered_valid <= ts_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (ts_wr_valid) begin
        recovered[i] <= recovered_next[i];
        recovered_previous[i] <= recovered[i];
      end
    end
    recovered_residual <= coded_residual;
    recovered_index <= coded_index;
    recovered_size <= coded_size;
    recovered_seq <= coded_seq;
  end

  // DEQUANTIZATION PRODUCTS

  logic signed [17:0] recovered_half [4][2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      recovered_half[i][0] = $signed(recovered[i][11:0]) * $signed({1'b0, dequant_scale[5:0]});
      recovered_half[i][1] = $signed(recovered[i][11:0]) * $signed({1'b0, dequant_scale[11:6]});
    end
  end

  logic               dequant_valid;
  logic signed [17:0] dequant_half [4][2];
  logic [14:0]        dequant_offset [4];
  logic [43:0]        dequant_residual;
  logic [3:0]         dequant_index;
  logic               dequant_size;
  logic [1:0]         dequant_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequant_valid <= 1'b0;
    end else begin
      dequant_valid <= recovered_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 2; j++) begin
        dequant_half[i][j] <= recovered_half[i][j];
      end
      dequant_offset[i] <= rounding_offset(dequant_shift, recovered[i][12]);
    end
    dequant_residual <= recovered_residual;
    dequant_index <= recovered_index;
    dequant_size <= recovered_size;
    dequant_seq <= recovered_seq;
  end

  // RECONSTRUCTION

  // The dequantization sum is registered before its shift, because the
  // distortion reaches the decision well ahead of the TS rate.
  logic signed [24:0] dequant_sum [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      dequant_sum[i] = 25'(dequant_half[i][0]) + (25'(dequant_half[i][1]) <<< 6)
                     + 25'($signed({1'b0, dequant_offset[i]}));
    end
  end

  logic               shift_valid;
  logic signed [24:0] shift_product [4];
  logic [3:0]         shift_amount;
  logic [43:0]        shift_residual;
  logic [3:0]         shift_index;
  logic               shift_size;
  logic [1:0]         shift_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= dequant_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      shift_product[i] <= dequant_sum[i];
    end
    shift_amount <= dequant_shift;
    shift_residual <= dequant_residual;
    shift_index <= dequant_index;
    shift_size <= dequant_size;
    shift_seq <= dequant_seq;
  end

  // A reconstruction outside 14 bits is more than 4095 away from any residual
  logic [23:0]        far_above;                  // bits that land above reconstruction bit 13
  logic signed [24:0] dequant_shifted [4];
  logic [3:0]         dequant_far;

  always_comb begin
    for (int b = 0; b < 24; b++) begin
      far_above[b] = b >= 13 + int'(shift_amount);
    end
    for (int i = 0; i < 4; i++) begin
      dequant_shifted[i] = shift_product[i] >>> shift_amount;
      if (shift_product[i][24]) begin
        dequant_far[i] = !(&(shift_product[i][23:0] | ~far_above));
      end else begin
        dequant_far[i] = |(shift_product[i][23:0] & far_above);
      end
    end
  end

  logic               reconstruction_valid;
  logic signed [13:0] reconstruction [4];
  logic [3:0]         reconstruction_far;
  logic [43:0]        reconstruction_residual;
  logic [3:0]         reconstruction_index;
  logic               reconstruction_size;
  logic [1:0]         reconstruction_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reconstruction_valid <= 1'b0;
    end else begin
      reconstruction_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      reconstruction[i] <= dequant_shifted[i][13:0];
    end
    reconstruction_far <= dequant_far;
    reconstruction_residual <= shift_residual;
    reconstruction_index <= shift_index;
    reconstruction_size <= shift_size;
    reconstruction_seq <= shift_seq;
  end

  // ERROR

  logic signed [10:0] reconstruction_value [4];
  logic signed [14:0] error_up [4];               // residual minus reconstruction
  logic signed [14:0] error_down [4];
  logic [13:0]        error_magnitude [4];
  logic [11:0]        error_clipped [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      reconstruction_value[i] = reconstruction_residual[11*i +: 11];
      error_up[i] = 15'(reconstruction_value[i]) - 15'(reconstruction[i]);
      error_down[i] = 15'(reconstruction[i]) - 15'(reconstruction_value[i]);
      error_magnitude[i] = error_up[i][14] ? error_down[i][13:0] : error_up[i][13:0];
      if (reconstruction_far[i] || error_magnitude[i] > 14'd4095) begin
        error_clipped[i] = 12'd4095;
      end else begin
        error_clipped[i] = error_magnitude[i][11:0];
      end
    end
  end

  logic        error_valid;
  logic [11:0] error [4];
  logic [3:0]  error_index;
  logic        error_size;
  logic [1:0]  error_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= reconstruction_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      error[i] <= error_clipped[i];
    end
    error_index <= reconstruction_index;
    error_size <= reconstruction_size;
    error_seq <= reconstruction_seq;
  end

  // SQUARES

  logic        square_valid;
  logic [17:0] square_half [4][2];
  logic [3:0]  square_index;
  logic        square_size;
  logic [1:0]  square_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      square_half[i][0] <= error[i] * error[i][5:0];
      square_half[i][1] <= error[i] * error[i][11:6];
    end
    square_index <= error_index;
    square_size <= error_size;
    square_seq <= error_seq;
  end

  // PAIR SUMS

  logic [24:0] square_pair [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      square_pair[k] = 25'(square_half[2*k][0]) + 25'(square_half[2*k+1][0])
                     + (25'(square_half[2*k][1]) << 6) + (25'(square_half[2*k+1][1]) << 6);
    end
  end

  logic        sum_valid;
  logic [24:0] pair_sum [2];
  logic [3:0]  sum_tb;                            // one-hot TB of the beat
  logic        sum_first;                         // first beat of its TB
  logic        sum_last;
  logic        sum_size;
  logic [1:0]  sum_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      pair_sum[i] <= square_pair[i];
    end
    sum_tb <= square_size ? 4'b0001 : 4'b0001 << {square_index[3], square_index[0]};
    sum_first <= square_size ? square_index == 4'd0 : square_index[2:1] == 2'd0;
    sum_last <= square_index == 4'd15;
    sum_size <= square_size;
    sum_seq <= square_seq;
  end

  // BEAT TOTAL

  logic        total_valid;
  logic [25:0] total_sum;
  logic [3:0]  total_tb;
  logic        total_first;
  logic        total_last;
  logic        total_size;
  logic [1:0]  total_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    total_sum <= 26'(pair_sum[0]) + 26'(pair_sum[1]);
    total_tb <= sum_tb;
    total_first <= sum_first;
    total_last <= sum_last;
    total_size <= sum_size;
    total_seq <= sum_seq;
  end

  // DISTORTION

  // Each TB has its own adder so that no select sits in front of the carry chain
  logic            energy_clock;
  logic [29:0]     energy [4];
  logic [29:0]     energy_next [4];
  logic            distortion_size;

  rdo_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (total_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (energy_clock)
  );

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      energy_next[t] = (total_first ? 30'd0 : energy[t]) + 30'(total_sum);
    end
  end

  always_ff @(posedge energy_clock) begin
    for (int t = 0; t < 4; t++) begin
      if (total_valid && total_tb[t]) begin
        energy[t] <= energy_next[t];
      end
    end
    if (total_valid && total_last) begin
      ts_dist_seq <= total_seq;
      distortion_size <= total_size;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_dist_valid <= 1'b0;
    end else begin
      ts_dist_valid <= total_valid && total_last;
    end
  end

  assign ts_dist = distortion_size ? {90'd0, energy[0]} : {energy[3], energy[2], energy[1], energy[0]};

  // CHECKS

  always @(posedge clk) begin
    if (rst_n && recovered_valid) begin
      for (int i = 0; i < 4; i++) begin
        assert (recovered[i] >= -13'sd2047 && recovered[i] <= 13'sd2047);
      end
    end
  end

endmodule
