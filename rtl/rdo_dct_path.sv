// DCT path: row transform, transpose buffer, column transform, quantization and distortion per TB.
module rdo_dct_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [43:0]  beat_residual,
  input  logic [3:0]   beat_index,
  input  logic         beat_size,
  input  logic [1:0]   beat_seq,
  input  logic [31:0]  quant_dct4,
  input  logic [31:0]  quant_dct8,
  input  logic         gate_valid,
  input  logic [1:0]   gate_seq,
  input  logic [3:0]   gate_dct_live,
  input  logic [1:0]   dct_slot_free,
  output logic [1:0]   transpose_free,
  output logic         dct_wr_valid,
  output logic         dct_wr_slot,
  output logic [2:0]   dct_wr_x,
  output logic [2:0]   dct_wr_y0,
  output logic [15:0]  dct_wr_bins,
  output logic         dct_done_valid,
  output logic [1:0]   dct_done_seq,
  output logic         dct_dist_valid,
  output logic [1:0]   dct_dist_seq,
  output logic [119:0] dct_dist
);

  // Shift-add product of a row value and a DCT constant
  function automatic logic signed [19:0] row_product(input logic signed [11:0] value, input logic [6:0] constant);
    logic signed [19:0] sum;
    sum = '0;
    for (int b = 0; b < 7; b++) begin
      if (constant[b]) begin
        sum = sum + (20'(value) <<< b);
      end
    end
    return sum;
  endfunction

  // Shift-add product of a column value and a DCT constant
  function automatic logic signed [24:0] column_product(input logic signed [16:0] value, input logic [6:0] constant);
    logic signed [24:0] sum;
    sum = '0;
    for (int b = 0; b < 7; b++) begin
      if (constant[b]) begin
        sum = sum + (25'(value) <<< b);
      end
    end
    return sum;
  endfunction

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

  // CLOCK GATES

  logic transpose_clock;
  logic column_clock;
  logic transpose_enable;
  logic column_enable;

  rdo_clock_gate u_transpose_gate (
    .clk         (clk),
    .enable      (transpose_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (transpose_clock)
  );

  rdo_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (column_clock)
  );

  // ROW BUTTERFLY

  logic [43:0]        row_hold;                 // x = 0 to 3 of the row in progress
  logic signed [10:0] row_left [4];
  logic signed [10:0] row_right [4];
  logic signed [11:0] row_input [8];

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_index[0]) begin
      row_hold <= beat_residual;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_left[i] = row_hold[11*i +: 11];
      row_right[i] = beat_residual[11*i +: 11];
    end
  end

  // An 8x8 row enters as its butterfly, a 4x4 row half as the beat itself
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (beat_size) begin
        row_input[j] = 12'(row_left[j]) + 12'(row_right[3-j]);
      end else begin
        row_input[j] = 12'(row_right[j]);
      end
      row_input[4+j] = 12'(row_left[j]) - 12'(row_right[3-j]);
    end
  end

  logic               row_operand_valid;
  logic signed [11:0] row_operand [8];
  logic [2:0]         row_operand_y;
  logic               row_operand_right;        // x0 = 4
  logic               row_operand_half;
  logic               row_operand_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_operand_valid <= 1'b0;
    end else begin
      row_operand_valid <= beat_valid && (beat_index[0] || !beat_size);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      row_operand[i] <= row_input[i];
    end
    row_operand_y <= beat_index[3:1];
    row_operand_right <= beat_index[0];
    row_operand_half <= beat_seq[0];
    row_operand_size <= beat_size;
  end

  // ROW PARTIAL SUMS

  // Each output is summed in two parts of at most seven shifted terms, one with the rounding
  logic signed [19:0] row_even_part [4][2];
  logic signed [19:0] row_odd_part [4][2];
  logic signed [19:0] row_rounding;

  assign row_rounding = row_operand_size ? 20'sd16 : 20'sd4;

  always_comb begin
    row_even_part[0][0] = row_product(row_operand[0], 7'd64) + row_product(row_operand[1], 7'd64) + row_rounding;
    row_even_part[0][1] = row_product(row_operand[2], 7'd64) + row_product(row_operand[3], 7'd64);
    row_even_part[1][0] = row_product(row_operand[0], 7'd83) + row_product(row_operand[1], 7'd36) + row_rounding;
    row_even_part[1][1] = -row_product(row_operand[2], 7'd36) - row_product(row_operand[3], 7'd83);
    row_even_part[2][0] = row_product(row_operand[0], 7'd64) - row_product(row_operand[1], 7'd64) + row_rounding;
    row_even_part[2][1] = -row_product(row_operand[2], 7'd64) + row_product(row_operand[3], 7'd64);
    row_even_part[3][0] = row_product(row_operand[0], 7'd36) - row_product(row_operand[1], 7'd83) + row_rounding;
    row_even_part[3][1] = row_product(row_operand[2], 7'd83) - row_product(row_operand[3], 7'd36);
    row_odd_part[0][0] = row_product(row_operand[4], 7'd89) + row_product(row_operand[7], 7'd18) + 20'sd16;
    row_odd_part[0][1] = row_product(row_operand[5], 7'd75) + row_product(row_operand[6], 7'd50);
    row_odd_part[1][0] = row_product(row_operand[4], 7'd75) - row_product(row_operand[5], 7'd18) + 20'sd16;
    row_odd_part[1][1] = -row_product(row_operand[6], 7'd89) - row_product(row_operand[7], 7'd50);
    row_odd_part[2][0] = row_product(row_operand[4], 7'd50) - row_product(row_operand[5], 7'd89);
    row_odd_part[2][1] = row_product(row_operand[6], 7'd18) + row_product(row_operand[7], 7'd75) + 20'sd16;
    row_odd_part[3][0] = row_product(row_operand[4], 7'd18) - row_product(row_operand[7], 7'd89) + 20'sd16;
    row_odd_part[3][1] = -row_product(row_operand[5], 7'd50) + row_product(row_operand[6], 7'd75);
  end

  logic               row_sum_valid;
  logic signed [19:0] row_even_sum_part [4][2];
  logic signed [19:0] row_odd_sum_part [4][2];
  logic [2:0]         row_sum_y;
  logic               row_sum_right;
  logic               row_sum_half;
  logic               row_sum_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_sum_valid <= 1'b0;
    end else begin
      row_sum_valid <= row_operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 2; j++) begin
        row_even_sum_part[i][j] <= row_even_part[i][j];
        row_odd_sum_part[i][j] <= row_odd_part[i][j];
      end
    end
    row_sum_y <= row_operand_y;
    row_sum_right <= row_operand_right;
    row_sum_half <= row_operand_half;
    row_sum_size <= row_operand_size;
  end

  // ROW RESULTS

  logic signed [19:0] row_even [4];
  logic signed [19:0] row_odd [4];
  logic [15:0]        row_result [8];             // in column order k

  // The 8x8 sums fit 20 bits and the 4x4 sums 19 bits, so both shifted results fit 16 bits
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_even[i] = row_even_sum_part[i][0] + row_even_sum_part[i][1];
      row_odd[i] = row_odd_sum_part[i][0] + row_odd_sum_part[i][1];
    end
    for (int k = 0; k < 8; k++) begin
      if (!row_sum_size) begin
        row_result[k] = row_even[k%4][18:3];
      end else if (k % 2 == 1) begin
        row_result[k] = {row_odd[k/2][19], row_odd[k/2][19:5]};
      end else begin
        row_result[k] = {row_even[k/2][19], row_even[k/2][19:5]};
      end
    end
  end

  // TRANSPOSE BUFFER

  logic [15:0] transpose [2][8][8];               // half, row y, column k

  assign transpose_enable = row_sum_valid;

  always_ff @(posedge transpose_clock) begin
    for (int h = 0; h < 2; h++) begin
      for (int y = 0; y < 8; y++) begin
        for (int k = 0; k < 8; k++) begin
          if (row_sum_valid && row_sum_half == h[0] && row_sum_y == y[2:0]
              && (row_sum_size || row_sum_right == k[2])) begin
            transpose[h][y][k] <= row_result[k];
          end
        end
      end
    end
  end

  // CANDIDATES AND COLUMN ORDER

  logic [1:0] candidate_size;                     // per transpose half
  logic [1:0] candidate_seq [2];

  always_ff @(posedge clk) begin
    if (beat_valid && beat_index == 4'd0) begin
      candidate_size[beat_seq[0]] <= beat_size;
      candidate_seq[beat_seq[0]] <= beat_seq;
    end
  end

  logic [1:0] gate_dct;                           // this cycle's gate shows a DCT-live TB in half h
  logic [1:0] gate_skip;                          // this cycle's gate shows none in half h
  logic [1:0] column_pending;
  logic [1:0] column_waiting;
  logic       start_half;
  logic       start;

  logic       column_active;
  logic       column_half;
  logic [2:0] column_index;                       // column k being read
  logic       column_phase;                       // second cycle of the column
  logic       column_size;
  logic [1:0] column_seq;
  logic       reading;
  logic       read_half;
  logic       read_size;
  logic [1:0] read_seq;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      gate_dct[h] = gate_valid && gate_seq[0] == h[0] && |gate_dct_live;
      gate_skip[h] = gate_valid && gate_seq[0] == h[0] && !(|gate_dct_live);
    end
    column_waiting = column_pending | gate_dct;

    // With both halves waiting, the older candidate goes first. A gate comes three cycles
    // after its candidate's last beat, in the cycle in which row 7 lands, so the first
    // column can be read in the gate's own cycle.
    if (column_waiting == 2'b11) begin
      start_half = candidate_seq[0] + 2'd1 != candidate_seq[1];
    end else begin
      start_half = column_waiting[1];
    end
    start = !column_active && column_waiting[start_half] && dct_slot_free[start_half];

    reading = start || column_active;
    read_half = column_active ? column_half : start_half;
    read_size = column_active ? column_size : candidate_size[start_half];
    read_seq = column_active ? column_seq : candidate_seq[start_half];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_pending <= 2'b00;
      column_active <= 1'b0;
      column_index <= 3'd0;
      column_phase <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (start && start_half == h[0]) begin
          column_pending[h] <= 1'b0;
        end else if (gate_dct[h]) begin
          column_pending[h] <= 1'b1;
        end
      end
      if (reading) begin
        column_phase <= !column_phase;
        if (column_phase) begin
          column_index <= column_index + 3'd1;
        end
        column_active <= !(column_phase && column_index == 3'd7);
      end
    end
  end

  // ONE-HOT COLUMN SELECT

  // Every row of the buffer reads its column through its own one-hot copy of
  // the column index, and each half of the butterfly has its own copy of the
  // phase, so that no single register drives the whole read. Each copy steps
  // from its own state, so synthesis does not merge them.
  logic [7:0] column_hot [8];                     // per row y
  logic       column_phase_half [2];              // per transpose half

  for (genvar y = 0; y < 8; y++) begin : g_column_hot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_hot[y] <= 8'd1;
      end else if (reading && column_phase) begin
        column_hot[y] <= {column_hot[y][6:0], column_hot[y][7]};
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_phase
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_phase_half[h] <= 1'b0;
      end else if (reading) begin
        column_phase_half[h] <= !column_phase_half[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      column_half <= start_half;
      column_size <= candidate_size[start_half];
      column_seq <= candidate_seq[start_half];
    end
  end

  // A half is released in the second cycle of column 5, two columns before its last read,
  // so that the candidate after next can start on time. That candidate's first beat comes
  // at least one cycle after the release and its first row lands three cycles after that
  // beat, which is after the read of column 7.
  logic [1:0] transpose_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transpose_busy <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (beat_valid && beat_index == 4'd0 && beat_seq[0] == h[0]) begin
          transpose_busy[h] <= 1'b1;
        end else if (gate_skip[h]
                     || (column_active && column_half == h[0] && column_index == 3'd5 && column_phase)) begin
          transpose_busy[h] <= 1'b0;
        end
      end
    end
  end

  assign transpose_free = ~transpose_busy;

  // COLUMN READ AND BUTTERFLY

  // A column is read straight into its butterfly. An 8x8 column is read once, a 4x4 column
  // twice, rows 0 to 3 in the first cycle and rows 4 to 7 in the second, so both sizes
  // deliver a column's two groups of four coefficients in the same two cycles. The first
  // read of a candidate has a half select that depends on this cycle's gate, so both halves
  // are read and take their butterflies, and the half select comes last.
  logic [15:0]        read_value [2][8];
  logic               buffer_size [2];
  logic signed [16:0] half_input [2][8];
  logic               read_bottom;
  logic signed [16:0] column_input [8];

  assign read_bottom = column_phase && !read_size;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      buffer_size[h] = column_active ? column_size : candidate_size[h];
      for (int y = 0; y < 8; y++) begin
        read_value[h][y] = 16'd0;
        for (int k = 0; k < 8; k++) begin
          read_value[h][y] = read_value[h][y] | (column_hot[y][k] ? transpose[h][y][k] : 16'd0);
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (buffer_size[h]) begin
          half_input[h][j] = 17'($signed(read_value[h][j])) + 17'($signed(read_value[h][7-j]));
        end else if (column_phase_half[h]) begin
          half_input[h][j] = 17'($signed(read_value[h][4+j]));
        end else begin
          half_input[h][j] = 17'($signed(read_value[h][j]));
        end
        half_input[h][4+j] = 17'($signed(read_value[h][j])) - 17'($signed(read_value[h][7-j]));
      end
    end
    for (int i = 0; i < 8; i++) begin
      column_input[i] = read_half ? half_input[1][i] : half_input[0][i];
    end
  end

  logic               operand_valid;
  logic signed [16:0] column_operand [8];
  logic [2:0]         operand_index;
  logic               operand_phase;
  logic               operand_size;
  logic [1:0]         operand_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= reading && (!column_phase || !read_size);
    end
  end

  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 8; i++) begin
      column_operand[i] <= column_input[i];
    end
    operand_index <= column_index;
    operand_phase <= read_bottom;
    operand_size <= read_size;
    operand_seq <= read_seq;
  end

  // COLUMN PARTIAL SUMS

  // Each output is summed in three parts of at most five shifted terms, one with the rounding
  logic signed [24:0] column_even_part [4][3];
  logic signed [24:0] column_odd_part [4][3];

  always_comb begin
    column_even_part[0][0] = column_product(column_operand[0], 7'd64) + column_product(column_operand[1], 7'd64)
                           + 25'sd128;
    column_even_part[0][1] = column_product(column_operand[2], 7'd64);
    column_even_part[0][2] = column_product(column_operand[3], 7'd64);
    column_even_part[1][0] = column_product(column_operand[0], 7'd83) + 25'sd128;
    column_even_part[1][1] = column_product(column_operand[1], 7'd36) - column_product(column_operand[2], 7'd36);
    column_even_part[1][2] = -column_product(column_operand[3], 7'd83);
    column_even_part[2][0] = column_product(column_operand[0], 7'd64) - column_product(column_operand[1], 7'd64)
                           + 25'sd128;
    column_even_part[2][1] = -column_product(column_operand[2], 7'd64);
    column_even_part[2][2] = column_product(column_operand[3], 7'd64);
    column_even_part[3][0] = column_product(column_operand[0], 7'd36) - column_product(column_operand[3], 7'd36)
                           + 25'sd128;
    column_even_part[3][1] = -column_product(column_operand[1], 7'd83);
    column_even_part[3][2] = column_product(column_operand[2], 7'd83);
    column_odd_part[0][0] = column_product(column_operand[4], 7'd89) + 25'sd128;
    column_odd_part[0][1] = column_product(column_operand[5], 7'd75);
    column_odd_part[0][2] = column_product(column_operand[6], 7'd50) + column_product(column_operand[7], 7'd18);
    column_odd_part[1][0] = column_product(column_operand[4], 7'd75) + 25'sd128;
    column_odd_part[1][1] = -column_product(column_operand[6], 7'd89);
    column_odd_part[1][2] = -column_product(column_operand[5], 7'd18) - column_product(column_operand[7], 7'd50);
    column_odd_part[2][0] = -column_product(column_operand[5], 7'd89) + 25'sd128;
    column_odd_part[2][1] = column_product(column_operand[7], 7'd75);
    column_odd_part[2][2] = column_product(column_operand[4], 7'd50) + column_product(column_operand[6], 7'd18);
    column_odd_part[3][0] = -column_product(column_operand[7], 7'd89) + 25'sd128;
    column_odd_part[3][1] = column_product(column_operand[6], 7'd75);
    column_odd_part[3][2] = column_product(column_operand[4], 7'd18) - column_product(column_operand[5], 7'd50);
  end

  logic               part_valid;
  logic signed [24:0] column_even_sum_part [4][3];
  logic signed [24:0] column_odd_sum_part [4][3];
  logic [2:0]         part_index;
  logic               part_phase;
  logic               part_size;
  logic [1:0]         part_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= operand_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 3; j++) begin
        column_even_sum_part[i][j] <= column_even_part[i][j];
        column_odd_sum_part[i][j] <= column_odd_part[i][j];
      end
    end
    part_index <= operand_index;
    part_phase <= operand_phase;
    part_size <= operand_size;
    part_seq <= operand_seq;
  end

  // QUANTIZATION SETTINGS

  // Registered copies of the quantization registers, per TB size. The registers change only
  // while no candidate is in flight, and the column stage first uses them more than 20
  // cycles after a candidate's first beat.
  logic [11:0] setting_quant_scale [2];
  logic [3:0]  setting_quant_shift [2];
  logic [11:0] setting_dequant_scale [2];
  logic [3:0]  setting_dequant_shift [2];

  always_ff @(posedge clk) begin
    setting_quant_scale[0] <= quant_dct4[11:0];
    setting_quant_shift[0] <= quant_dct4[15:12];
    setting_dequant_scale[0] <= quant_dct4[27:16];
    setting_dequant_shift[0] <= quant_dct4[31:28];
    setting_quant_scale[1] <= quant_dct8[11:0];
    setting_quant_shift[1] <= quant_dct8[15:12];
    setting_dequant_scale[1] <= quant_dct8[27:16];
    setting_dequant_shift[1] <= quant_dct8[31:28];
  end

  // COEFFICIENTS

  logic signed [24:0] column_even [4];
  logic signed [24:0] column_odd [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_even[i] = column_even_sum_part[i][0] + column_even_sum_part[i][1] + column_even_sum_part[i][2];
      column_odd[i] = column_odd_sum_part[i][0] + column_odd_sum_part[i][1] + column_odd_sum_part[i][2];
    end
  end

  // The lane registers hold the group that the products take: the first group of four
  // (4x4: the 4-point outputs; 8x8: m = 0, 2, 1, 3) when the coefficients land, and the
  // second group of an 8x8 column (m = 4, 6, 5, 7), kept in coefficient_upper, a cycle
  // later. No select lies between them and the products.
  logic               coefficient_valid;
  logic signed [16:0] lane_value [4];
  logic signed [16:0] coefficient_upper [4];
  logic [2:0]         coefficient_index;
  logic               coefficient_phase;
  logic               coefficient_size;
  logic [1:0]         coefficient_seq;
  logic [11:0]        lane_scale [4];             // quantization scale of the TB size, per lane
  logic [3:0]         coefficient_shift;
  logic [14:0]        coefficient_offset_up;      // rounding of positive values
  logic [14:0]        coefficient_offset_down;    // rounding of negative values
  logic               second_valid;               // second group of an 8x8 column

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      coefficient_valid <= part_valid;
      second_valid <= coefficient_valid && coefficient_size;
    end
  end

  // An 8x8 part is never followed by a part in the next cycle (operand_valid falls in
  // every second column phase), so the second group is taken before new coefficients
  // land; the checks below assert it.
  always_ff @(posedge column_clock) begin
    if (part_valid) begin
      lane_value[0] <= column_even[0][24:8];
      lane_value[1] <= column_even[1][24:8];
      lane_value[2] <= part_size ? column_odd[0][24:8] : column_even[2][24:8];
      lane_value[3] <= part_size ? column_odd[1][24:8] : column_even[3][24:8];
    end else if (coefficient_valid && coefficient_size) begin
      for (int i = 0; i < 4; i++) begin
        lane_value[i] <= coefficient_upper[i];
      end
    end
  end

  always_ff @(posedge column_clock) begin
    if (part_valid) begin
      coefficient_upper[0] <= column_even[2][24:8];
      coefficient_upper[1] <= column_even[3][24:8];
      coefficient_upper[2] <= column_odd[2][24:8];
      coefficient_upper[3] <= column_odd[3][24:8];
      coefficient_index <= part_index;
      coefficient_phase <= part_phase;
      coefficient_size <= part_size;
      coefficient_seq <= part_seq;
      coefficient_shift <= setting_quant_shift[part_size];
      coefficient_offset_up <= rounding_offset(setting_quant_shift[part_size], 1'b0);
      coefficient_offset_down <= rounding_offset(setting_quant_shift[part_size], 1'b1);
    end
  end

  // QUANTIZATION PRODUCTS

  logic               group_valid;
  logic signed [16:0] group_value [4];
  logic               group_high;
  logic [1:0]         group_tb;
  logic               group_first;
  logic               group_last;
  logic [14:0]        group_offset [4];
  logic signed [20:0] group_third [4][3];

  // Each lane's products take their own copy of the scale, loaded with the coefficients.
  // Equal registers of one module are merged by synthesis, so the copies are instances
  // of rdo_register_copy.
  for (genvar i = 0; i < 4; i++) begin : g_quant_scale
    rdo_register_copy #(.WIDTH(12)) u_scale (
      .clk (column_clock),
      .d   (part_valid ? setting_quant_scale[part_size] : lane_scale[i]),
      .q   (lane_scale[i])
    );
  end

  always_comb begin
    group_valid = coefficient_valid || second_valid;
    for (int i = 0; i < 4; i++) begin
      group_value[i] = lane_value[i];
    end
    group_high = second_valid || (!coefficient_size && coefficient_phase);
    group_tb = coefficient_size ? 2'd0 : {coefficient_phase, coefficient_index[2]};
    group_first = coefficient_size ? (coefficient_index == 3'd0 && !second_valid) : (coefficient_index[1:0] == 2'd0);
    group_last = coefficient_index == 3'd7 && group_high;

    // The scale is split in thirds so that each product fits one cycle
    for (int i = 0; i < 4; i++) begin
      group_offset[i] = group_value[i][16] ? coefficient_offset_down : coefficient_offset_up;
      group_third[i][0] = group_value[i] * $signed({1'b0, lane_scale[i][3:0]});
      group_third[i][1] = group_value[i] * $signed({1'b0, lane_scale[i][7:4]});
      group_third[i][2] = group_value[i] * $signed({1'b0, lane_scale[i][11:8]});
    end
  end

  logic               product_valid;
  logic signed [20:0] product_third [4][3];
  logic [14:0]        product_offset [4];
  logic signed [16:0] product_value [4];
  logic               product_size;
  logic               product_high;
  logic [2:0]         product_index;
  logic [1:0]         product_seq;
  logic [1:0]         product_tb;
  logic               product_first;
  logic               product_last;
  logic [3:0]         product_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= group_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 3; j++) begin
        product_third[i][j] <= group_third[i][j];
      end
      product_offset[i] <= group_offset[i];
      product_value[i] <= group_value[i];
    end
    product_size <= coefficient_size;
    product_high <= group_high;
    product_index <= coefficient_index;
    product_seq <= coefficient_seq;
    product_tb <= group_tb;
    product_first <= group_first;
    product_last <= group_last;
    product_shift <= coefficient_shift;
  end

  // LEVELS

  // The clip tests look at the product bits above the shifted window, beside the shifter
  logic [27:0]        level_above;                // bits that set a magnitude of 2048 or more
  logic [27:0]        level_window;               // bits that land in level bits 10 to 0
  logic [27:0]        bin_above;                  // bits that set a magnitude of 16 or more
  logic [27:0]        bin_window;                 // bits that land in level bits 3 to 0
  logic signed [28:0] quant_product [4];
  logic signed [28:0] quant_shifted [4];
  logic [3:0]         quant_clip;
  logic [3:0]         quant_big;
  logic signed [11:0] quant_level [4];
  logic [3:0]         quant_bin [4];

  always_comb begin
    for (int b = 0; b < 28; b++) begin
      level_above[b] = b >= 11 + int'(product_shift);
      level_window[b] = b >= int'(product_shift) && b <= 10 + int'(product_shift);
      bin_above[b] = b >= 4 + int'(product_shift);
      bin_window[b] = b >= int'(product_shift) && b <= 3 + int'(product_shift);
    end
    for (int i = 0; i < 4; i++) begin
      quant_product[i] = 29'(product_third[i][0]) + (29'(product_third[i][1]) <<< 4) + (29'(product_third[i][2]) <<< 8)
                       + 29'($signed({1'b0, product_offset[i]}));
      quant_shifted[i] = quant_product[i] >>> product_shift;
      if (quant_product[i][28]) begin
        quant_clip[i] = !(&(quant_product[i][27:0] | ~level_above)) || !(|(quant_product[i][27:0] & level_window));
        quant_big[i] = !(&(quant_product[i][27:0] | ~bin_above)) || !(|(quant_product[i][27:0] & bin_window));
      end else begin
        quant_clip[i] = |(quant_product[i][27:0] & level_above);
        quant_big[i] = |(quant_product[i][27:0] & bin_above);
      end
      if (quant_clip[i]) begin
        quant_level[i] = quant_product[i][28] ? -12'sd2047 : 12'sd2047;
      end else begin
        quant_level[i] = quant_shifted[i][11:0];
      end
      if (quant_big[i]) begin
        quant_bin[i] = 4'd15;
      end else if (quant_product[i][28]) begin
        quant_bin[i] = 4'd0 - quant_shifted[i][3:0];
      end else begin
        quant_bin[i] = quant_shifted[i][3:0];
      end
    end
  end

  logic signed [11:0] level [4];
  logic signed [16:0] level_value [4];
  logic               level_size;
  logic [1:0]         level_seq;
  logic [1:0]         level_tb;
  logic               level_first;
  logic               level_last;
  logic [11:0]        level_scale [4];            // per lane
  logic [3:0]         level_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dct_wr_valid <= 1'b0;
    end else begin
      dct_wr_valid <= product_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    dct_wr_slot <= product_seq[0];
    dct_wr_x <= product_index;
    dct_wr_y0 <= {product_high, 2'b00};
    if (product_size) begin
      dct_wr_bins <= {quant_bin[3], quant_bin[1], quant_bin[2], quant_bin[0]};
    end else begin
      dct_wr_bins <= {quant_bin[3], quant_bin[2], quant_bin[1], quant_bin[0]};
    end
    for (int i = 0; i < 4; i++) begin
      level[i] <= quant_level[i];
      level_value[i] <= product_value[i];
    end
    level_size <= product_size;
    level_seq <= product_seq;
    level_tb <= product_tb;
    level_first <= product_first;
    level_last <= product_last;
    level_shift <= setting_dequant_shift[product_size];
  end

  // Each lane's multipliers take their own copy of the scale. Equal
  // registers of one module are merged by synthesis, so the copies are
  // instances of rdo_register_copy.
  for (genvar i = 0; i < 4; i++) begin : g_level_scale
    rdo_register_copy #(.WIDTH(12)) u_scale (
      .clk (column_clock),
      .d   (setting_dequant_scale[product_size]),
      .q   (level_scale[i])
    );
  end

  // Done goes out with the last write. The estimator loads the job in that cycle and
  // reads its first levels in the next one at the earliest, after the write has landed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dct_done_valid <= 1'b0;
    end else begin
      dct_done_valid <= product_valid && product_last;
    end
  end

  always_ff @(posedge column_clock) begin
    if (product_valid && product_last) begin
      dct_done_seq <= product_seq;
    end
  end

  // DEQUANTIZATION PRODUCTS

  // The scale is split in four parts of three bits, and the two parts of
  // each half are added a cycle later, because the distortion reaches the
  // decision well ahead of the DCT rate.
  logic signed [15:0] level_part [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int q = 0; q < 4; q++) begin
        level_part[i][q] = level[i] * $signed({1'b0, level_scale[i][3*q +: 3]});
      end
    end
  end

  logic               part_product_valid;
  logic signed [15:0] part_product [4][4];
  logic [14:0]        part_offset [4];
  logic [3:0]         part_shift;
  logic signed [16:0] part_value [4];
  logic               part_product_size;
  logic [1:0]         part_product_seq;
  logic [1:0]         part_tb;
  logic               part_first;
  logic               part_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_product_valid <= 1'b0;
    end else begin
      part_product_valid <= dct_wr_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 4; i++) begin
      for (int q = 0; q < 4; q++) begin
        part_product[i][q] <= level_part[i][q];
      end
      part_offset[i] <= rounding_offset(level_shift, level[i][11]);
      part_value[i] <= level_value[i];
    end
    part_product_size <= level_size;
    part_product_seq <= level_seq;
    part_tb <= level_tb;
    part_first <= level_first;
    part_last <= level_last;
    part_shift <= level_shift;
  end

  logic               dequant_valid;
  logic signed [17:0] dequant_half [4][2];
  logic [14:0]        dequant_offset [4];
  logic [3:0]         dequant_shift;
  logic signed [16:0] dequant_value [4];
  logic               dequant_size;
  logic [1:0]         dequant_seq;
  logic [1:0]         dequant_tb;
  logic               dequant_first;
  logic               dequant_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequant_valid <= 1'b0;
    end else begin
      dequant_valid <= part_product_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 2; j++) begin
        dequant_half[i][j] <= 18'(part_product[i][2*j]) + (18'(part_product[i][2*j+1]) <<< 3);
      end
      dequant_offset[i] <= part_offset[i];
      dequant_value[i] <= part_value[i];
    end
    dequant_size <= part_product_size;
    dequant_seq <= part_product_seq;
    dequant_tb <= part_tb;
    dequant_first <= part_first;
    dequant_last <= part_last;
    dequant_shift <= part_shift;
  end

  // RECONSTRUCTION

  // The dequantization sum is registered before its shift, because the
  // distortion reaches the decision well ahead of the DCT rate.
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
  logic signed [16:0] shift_value [4];
  logic               shift_size;
  logic [1:0]         shift_seq;
  logic [1:0]         shift_tb;
  logic               shift_first;
  logic               shift_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= dequant_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 4; i++) begin
      shift_product[i] <= dequant_sum[i];
      shift_value[i] <= dequant_value[i];
    end
    shift_amount <= dequant_shift;
    shift_size <= dequant_size;
    shift_seq <= dequant_seq;
    shift_tb <= dequant_tb;
    shift_first <= dequant_first;
    shift_last <= dequant_last;
  end

  // A reconstruction outside 18 bits is more than 16383 away from any coefficient
  logic [23:0]        far_above;                  // bits that land above reconstruction bit 17
  logic signed [24:0] dequant_shifted [4];
  logic [3:0]         dequant_far;

  always_comb begin
    for (int b = 0; b < 24; b++) begin
      far_above[b] = b >= 17 + int'(shift_amount);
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
  logic signed [17:0] reconstruction [4];
  logic [3:0]         reconstruction_far;
  logic signed [16:0] reconstruction_value [4];
  logic               reconstruction_size;
  logic [1:0]         reconstruction_seq;
  logic [1:0]         reconstruction_tb;
  logic               reconstruction_first;
  logic               reconstruction_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reconstruction_valid <= 1'b0;
    end else begin
      reconstruction_valid <= shift_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 4; i++) begin
      reconstruction[i] <= dequant_shifted[i][17:0];
    end
    reconstruction_far <= dequant_far;
    for (int i = 0; i < 4; i++) begin
      reconstruction_value[i] <= shift_value[i];
    end
    reconstruction_size <= shift_size;
    reconstruction_seq <= shift_seq;
    reconstruction_tb <= shift_tb;
    reconstruction_first <= shift_first;
    reconstruction_last <= shift_last;
  end

  // ERROR

  logic signed [18:0] error_up [4];               // coefficient minus reconstruction
  logic signed [18:0] error_down [4];
  logic [17:0]        error_magnitude [4];
  logic [13:0]        error_clipped [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      error_up[i] = 19'(reconstruction_value[i]) - 19'(reconstruction[i]);
      error_down[i] = 19'(reconstruction[i]) - 19'(reconstruction_value[i]);
      error_magnitude[i] = error_up[i][18] ? error_down[i][17:0] : error_up[i][17:0];
      if (reconstruction_far[i] || error_magnitude[i] > 18'd16383) begin
        error_clipped[i] = 14'd16383;
      end else begin
        error_clipped[i] = error_magnitude[i][13:0];
      end
    end
  end

  logic        error_valid;
  logic [13:0] error [4];
  logic        error_size;
  logic [1:0]  error_seq;
  logic [1:0]  error_tb;
  logic        error_first;
  logic        error_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= reconstruction_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 4; i++) begin
      error[i] <= error_clipped[i];
    end
    error_size <= reconstruction_size;
    error_seq <= reconstruction_seq;
    error_tb <= reconstruction_tb;
    error_first <= reconstruction_first;
    error_last <= reconstruction_last;
  end

  // SQUARES

  // Each half of a square is taken as two products of four and three bits,
  // which are added a cycle later.
  logic        quarter_valid;
  logic [17:0] square_quarter [4][4];
  logic        quarter_size;
  logic [1:0]  quarter_seq;
  logic [1:0]  quarter_tb;
  logic        quarter_first;
  logic        quarter_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= error_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 4; i++) begin
      square_quarter[i][0] <= error[i] * error[i][3:0];
      square_quarter[i][1] <= error[i] * error[i][6:4];
      square_quarter[i][2] <= error[i] * error[i][10:7];
      square_quarter[i][3] <= error[i] * error[i][13:11];
    end
    quarter_size <= error_size;
    quarter_seq <= error_seq;
    quarter_tb <= error_tb;
    quarter_first <= error_first;
    quarter_last <= error_last;
  end

  logic        square_valid;
  logic [20:0] square_half [4][2];
  logic        square_size;
  logic [1:0]  square_seq;
  logic [1:0]  square_tb;
  logic        square_first;
  logic        square_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= quarter_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 2; j++) begin
        square_half[i][j] <= 21'(square_quarter[i][2*j]) + (21'(square_quarter[i][2*j+1]) << 4);
      end
    end
    square_size <= quarter_size;
    square_seq <= quarter_seq;
    square_tb <= quarter_tb;
    square_first <= quarter_first;
    square_last <= quarter_last;
  end

  // PAIR SUMS

  // The low and high halves of the squares are summed across each pair
  // first, and the pair sums follow a cycle later.
  logic        half_valid;
  logic [21:0] half_low [2];
  logic [21:0] half_high [2];
  logic        half_size;
  logic [1:0]  half_seq;
  logic [1:0]  half_tb;
  logic        half_first;
  logic        half_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= square_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    for (int k = 0; k < 2; k++) begin
      half_low[k] <= 22'(square_half[2*k][0]) + 22'(square_half[2*k+1][0]);
      half_high[k] <= 22'(square_half[2*k][1]) + 22'(square_half[2*k+1][1]);
    end
    half_size <= square_size;
    half_seq <= square_seq;
    half_tb <= square_tb;
    half_first <= square_first;
    half_last <= square_last;
  end

  logic        sum_valid;
  logic [28:0] pair_sum [2];
  logic        sum_size;
  logic [1:0]  sum_seq;
  logic [1:0]  sum_tb;
  logic        sum_first;
  logic        sum_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= half_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    for (int k = 0; k < 2; k++) begin
      pair_sum[k] <= 29'(half_low[k]) + (29'(half_high[k]) << 7);
    end
    sum_size <= half_size;
    sum_seq <= half_seq;
    sum_tb <= half_tb;
    sum_first <= half_first;
    sum_last <= half_last;
  end

  // GROUP TOTAL

  logic        total_valid;
  logic [29:0] total_sum;
  logic        total_size;
  logic [1:0]  total_seq;
  logic [3:0]  total_tb;                   // one-hot TB of the group of four
  logic        total_first;                       // first group of its TB
  logic        total_last;                         // last group of the candidate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= sum_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    total_sum <= 30'(pair_sum[0]) + 30'(pair_sum[1]);
    total_size <= sum_size;
    total_seq <= sum_seq;
    total_tb <= 4'b0001 << sum_tb;
    total_first <= sum_first;
    total_last <= sum_last;
  end

  // DISTORTION

  // Each sum starts at the rounding half of its final shift (8x8: 4, 4x4: 6), and each TB
  // has its own adder so that no select sits in front of the carry chain
  logic [33:0] energy_8x8;                        // TB 0 of either size
  logic [31:0] energy_right;                      // TB 1
  logic [31:0] energy_bottom;                     // TB 2
  logic [31:0] energy_corner;                     // TB 3
  logic [33:0] energy_8x8_next;
  logic [31:0] energy_right_next;
  logic [31:0] energy_bottom_next;
  logic [31:0] energy_corner_next;
  logic        distortion_size;

  always_comb begin
    energy_8x8_next = (total_first ? (total_size ? 34'd8 : 34'd32) : energy_8x8) + 34'(total_sum);
    energy_right_next = (total_first ? 32'd32 : energy_right) + 32'(total_sum);
    energy_bottom_next = (total_first ? 32'd32 : energy_bottom) + 32'(total_sum);
    energy_corner_next = (total_first ? 32'd32 : energy_corner) + 32'(total_sum);
  end

  always_ff @(posedge column_clock) begin
    if (total_valid && total_tb[0]) begin
      energy_8x8 <= energy_8x8_next;
    end
    if (total_valid && total_tb[1]) begin
      energy_right <= energy_right_next;
    end
    if (total_valid && total_tb[2]) begin
      energy_bottom <= energy_bottom_next;
    end
    if (total_valid && total_tb[3]) begin
      energy_corner <= energy_corner_next;
    end
    if (total_valid && total_last) begin
      dct_dist_seq <= total_seq;
      distortion_size <= total_size;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dct_dist_valid <= 1'b0;
    end else begin
      dct_dist_valid <= total_valid && total_last;
    end
  end

  always_comb begin
    if (distortion_size) begin
      dct_dist = {90'd0, energy_8x8[33:4]};
    end else begin
      dct_dist = {4'd0, energy_corner[31:6], 4'd0, energy_bottom[31:6],
                  4'd0, energy_right[31:6], 4'd0, energy_8x8[31:6]};
    end
  end

  // COLUMN CLOCK

  assign column_enable = reading || operand_valid || part_valid
                       || coefficient_valid || second_valid || product_valid || dct_wr_valid || part_product_valid
                       || dequant_valid || shift_valid || reconstruction_valid || error_valid || quarter_valid
                       || square_valid || half_valid
                       || sum_valid || total_valid;

  // CHECKS

  // No row lands in a half before its last read, gates follow the beats, and no part
  // lands while the second group of an 8x8 column waits for its lanes
  always @(posedge clk) begin
    if (rst_n && row_sum_valid && column_active && column_half == row_sum_half) begin
      assert (column_index == 3'd7 && column_phase);
    end
    if (rst_n) begin
      assert (!gate_valid || gate_seq == candidate_seq[gate_seq[0]]);
      assert (!(part_valid && coefficient_valid && coefficient_size));
    end
  end

endmodule
