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

  // Add-half rounding term of a sign-magnitude rounding done on a two's complement product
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
    row_operand <= row_input;
    row_operand_y <= beat_index[3:1];
    row_operand_right <= beat_index[0];
    row_operand_half <= beat_seq[0];
    row_operand_size <= beat_size;
  end

  // ROW PARTIAL SUMS

  // Part 0 holds the terms of inputs 0 and 1 with the rounding, part 1 those of inputs 2 and 3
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
    row_odd_part[0][0] = row_product(row_operand[4], 7'd89) + row_product(row_operand[5], 7'd75) + 20'sd16;
    row_odd_part[0][1] = row_product(row_operand[6], 7'd50) + row_product(row_operand[7], 7'd18);
    row_odd_part[1][0] = row_product(row_operand[4], 7'd75) - row_product(row_operand[5], 7'd18) + 20'sd16;
    row_odd_part[1][1] = -row_product(row_operand[6], 7'd89) - row_product(row_operand[7], 7'd50);
    row_odd_part[2][0] = row_product(row_operand[4], 7'd50) - row_product(row_operand[5], 7'd89) + 20'sd16;
    row_odd_part[2][1] = row_product(row_operand[6], 7'd18) + row_product(row_operand[7], 7'd75);
    row_odd_part[3][0] = row_product(row_operand[4], 7'd18) - row_product(row_operand[5], 7'd50) + 20'sd16;
    row_odd_part[3][1] = row_product(row_operand[6], 7'd75) - row_product(row_operand[7], 7'd89);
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
    row_even_sum_part <= row_even_part;
    row_odd_sum_part <= row_odd_part;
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

  logic [1:0][7:0][7:0][15:0] transpose;          // half, row y, column k

  assign transpose_enable = row_sum_valid;

  always_ff @(posedge transpose_clock) begin
    for (int h = 0; h < 2; h++) begin
      for (int y = 0; y < 8; y++) begin
        for (int k = 0; k < 8; k++) begin
          if (row_sum_valid && row_sum_half == h[0] && row_sum_y == y[2:0] && (row_sum_size || row_sum_right == k[2])) begin
            transpose[h][y][k] <= row_result[k];
          end
        end
      end
    end
  end

  // CANDIDATES AND COLUMN ORDER

  logic [1:0] candidate_size;                     // per transpose half
  logic [1:0][1:0] candidate_seq;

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
  logic       column_phase;                       // reading rows 4 to 7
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

    // With both halves waiting, the older candidate goes first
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

  always_ff @(posedge clk) begin
    if (start) begin
      column_half <= start_half;
      column_size <= candidate_size[start_half];
      column_seq <= candidate_seq[start_half];
    end
  end

  // A half is released after the read of column 5, two columns before its last read, so
  // that the candidate after next can start on time. That candidate's first beat comes at
  // least one cycle after the release, its first row lands three cycles after that beat,
  // which is after the last read of rows 0 to 3, and its rows 4 to 7 land later still.
  logic [1:0] transpose_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transpose_busy <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (beat_valid && beat_index == 4'd0 && beat_seq[0] == h[0]) begin
          transpose_busy[h] <= 1'b1;
        end else if (gate_skip[h] || (column_active && column_half == h[0] && column_index == 3'd5 && column_phase)) begin
          transpose_busy[h] <= 1'b0;
        end
      end
    end
  end

  assign transpose_free = ~transpose_busy;

  // COLUMN READ

  logic [15:0] read_value [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_value[i] = transpose[read_half][{column_phase, i[1:0]}][column_index];
    end
  end

  // Every read is held one cycle: a 4x4 column half is transformed from the hold, and an
  // 8x8 column from the hold (rows 0 to 3) and the read of rows 4 to 7, so both sizes
  // deliver a column's two groups of four coefficients in the same two cycles
  logic        hold_valid;
  logic [15:0] column_hold [4];
  logic [2:0]  hold_index;
  logic        hold_phase;
  logic        hold_size;
  logic [1:0]  hold_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= reading;
    end
  end

  always_ff @(posedge column_clock) begin
    column_hold <= read_value;
    hold_index <= column_index;
    hold_phase <= column_phase;
    hold_size <= read_size;
    hold_seq <= read_seq;
  end

  // COLUMN BUTTERFLY

  logic signed [16:0] column_input [8];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (hold_size) begin
        column_input[j] = 17'($signed(column_hold[j])) + 17'($signed(read_value[3-j]));
      end else begin
        column_input[j] = 17'($signed(column_hold[j]));
      end
      column_input[4+j] = 17'($signed(column_hold[j])) - 17'($signed(read_value[3-j]));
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
      operand_valid <= hold_valid && (!hold_size || !hold_phase);
    end
  end

  always_ff @(posedge column_clock) begin
    column_operand <= column_input;
    operand_index <= hold_index;
    operand_phase <= hold_phase;
    operand_size <= hold_size;
    operand_seq <= hold_seq;
  end

  // COLUMN PARTIAL SUMS

  logic signed [24:0] column_even_part [4][2];
  logic signed [24:0] column_odd_part [4][2];

  always_comb begin
    column_even_part[0][0] = column_product(column_operand[0], 7'd64) + column_product(column_operand[1], 7'd64) + 25'sd128;
    column_even_part[0][1] = column_product(column_operand[2], 7'd64) + column_product(column_operand[3], 7'd64);
    column_even_part[1][0] = column_product(column_operand[0], 7'd83) + column_product(column_operand[1], 7'd36) + 25'sd128;
    column_even_part[1][1] = -column_product(column_operand[2], 7'd36) - column_product(column_operand[3], 7'd83);
    column_even_part[2][0] = column_product(column_operand[0], 7'd64) - column_product(column_operand[1], 7'd64) + 25'sd128;
    column_even_part[2][1] = -column_product(column_operand[2], 7'd64) + column_product(column_operand[3], 7'd64);
    column_even_part[3][0] = column_product(column_operand[0], 7'd36) - column_product(column_operand[1], 7'd83) + 25'sd128;
    column_even_part[3][1] = column_product(column_operand[2], 7'd83) - column_product(column_operand[3], 7'd36);
    column_odd_part[0][0] = column_product(column_operand[4], 7'd89) + column_product(column_operand[5], 7'd75) + 25'sd128;
    column_odd_part[0][1] = column_product(column_operand[6], 7'd50) + column_product(column_operand[7], 7'd18);
    column_odd_part[1][0] = column_product(column_operand[4], 7'd75) - column_product(column_operand[5], 7'd18) + 25'sd128;
    column_odd_part[1][1] = -column_product(column_operand[6], 7'd89) - column_product(column_operand[7], 7'd50);
    column_odd_part[2][0] = column_product(column_operand[4], 7'd50) - column_product(column_operand[5], 7'd89) + 25'sd128;
    column_odd_part[2][1] = column_product(column_operand[6], 7'd18) + column_product(column_operand[7], 7'd75);
    column_odd_part[3][0] = column_product(column_operand[4], 7'd18) - column_product(column_operand[5], 7'd50) + 25'sd128;
    column_odd_part[3][1] = column_product(column_operand[6], 7'd75) - column_product(column_operand[7], 7'd89);
  end

  logic               part_valid;
  logic signed [24:0] column_even_sum_part [4][2];
  logic signed [24:0] column_odd_sum_part [4][2];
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
    column_even_sum_part <= column_even_part;
    column_odd_sum_part <= column_odd_part;
    part_index <= operand_index;
    part_phase <= operand_phase;
    part_size <= operand_size;
    part_seq <= operand_seq;
  end

  // COEFFICIENTS

  logic signed [24:0] column_even [4];
  logic signed [24:0] column_odd [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_even[i] = column_even_sum_part[i][0] + column_even_sum_part[i][1];
      column_odd[i] = column_odd_sum_part[i][0] + column_odd_sum_part[i][1];
    end
  end

  // Lanes 0 to 3 hold the 4-point outputs (8x8: m = 0, 2, 4, 6), lanes 4 to 7 the odd outputs
  logic               coefficient_valid;
  logic signed [16:0] coefficient [8];
  logic [2:0]         coefficient_index;
  logic               coefficient_phase;
  logic               coefficient_size;
  logic [1:0]         coefficient_seq;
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

  always_ff @(posedge column_clock) begin
    if (part_valid) begin
      for (int i = 0; i < 4; i++) begin
        coefficient[i] <= column_even[i][24:8];
        coefficient[4+i] <= column_odd[i][24:8];
      end
      coefficient_index <= part_index;
      coefficient_phase <= part_phase;
      coefficient_size <= part_size;
      coefficient_seq <= part_seq;
    end
  end

  // QUANTIZATION PRODUCTS

  // Groups of four: 4x4 lanes 0 to 3 (positions y0 + 0 to 3), 8x8 first (a0, a1, b0, b1 at
  // positions 0, 2, 1, 3) and second (a2, a3, b2, b3 at positions 4, 6, 5, 7)
  logic               group_valid;
  logic signed [16:0] group_value [4];
  logic               group_high;
  logic [1:0]         group_tb;
  logic               group_first;
  logic               group_last;
  logic [11:0]        group_scale;
  logic [3:0]         group_shift;
  logic [14:0]        group_offset [4];
  logic signed [21:0] group_third [4][3];

  always_comb begin
    group_valid = coefficient_valid || second_valid;
    if (second_valid) begin
      group_value[0] = coefficient[2];
      group_value[1] = coefficient[3];
      group_value[2] = coefficient[6];
      group_value[3] = coefficient[7];
    end else if (coefficient_size) begin
      group_value[0] = coefficient[0];
      group_value[1] = coefficient[1];
      group_value[2] = coefficient[4];
      group_value[3] = coefficient[5];
    end else begin
      group_value[0] = coefficient[0];
      group_value[1] = coefficient[1];
      group_value[2] = coefficient[2];
      group_value[3] = coefficient[3];
    end
    group_high = second_valid || (!coefficient_size && coefficient_phase);
    group_tb = coefficient_size ? 2'd0 : {coefficient_phase, coefficient_index[2]};
    group_first = coefficient_size ? (coefficient_index == 3'd0 && !second_valid) : (coefficient_index[1:0] == 2'd0);
    group_last = coefficient_index == 3'd7 && group_high;
    group_scale = coefficient_size ? quant_dct8[11:0] : quant_dct4[11:0];
    group_shift = coefficient_size ? quant_dct8[15:12] : quant_dct4[15:12];

    // The scale is split in thirds so that each product fits one cycle
    for (int i = 0; i < 4; i++) begin
      group_offset[i] = rounding_offset(group_shift, group_value[i][16]);
      group_third[i][0] = group_value[i] * $signed({1'b0, group_scale[3:0]}) + 22'($signed({1'b0, group_offset[i]}));
      group_third[i][1] = group_value[i] * $signed({1'b0, group_scale[7:4]});
      group_third[i][2] = group_value[i] * $signed({1'b0, group_scale[11:8]});
    end
  end

  logic               product_valid;
  logic signed [21:0] product_third [4][3];
  logic signed [16:0] product_value [4];
  logic               product_size;
  logic               product_high;
  logic [2:0]         product_index;
  logic [1:0]         product_seq;
  logic [1:0]         product_tb;
  logic               product_first;
  logic               product_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= group_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    product_third <= group_third;
    product_value <= group_value;
    product_size <= coefficient_size;
    product_high <= group_high;
    product_index <= coefficient_index;
    product_seq <= coefficient_seq;
    product_tb <= group_tb;
    product_first <= group_first;
    product_last <= group_last;
  end

  // LEVELS

  logic [3:0]         product_shift;
  logic signed [28:0] quant_product [4];
  logic signed [28:0] quant_shifted [4];
  logic signed [11:0] quant_level [4];
  logic [3:0]         quant_bin [4];

  // Bins come from the shifted value directly: the level clip at 2047 is far above 15
  always_comb begin
    product_shift = product_size ? quant_dct8[15:12] : quant_dct4[15:12];
    for (int i = 0; i < 4; i++) begin
      quant_product[i] = 29'(product_third[i][0]) + (29'(product_third[i][1]) <<< 4) + (29'(product_third[i][2]) <<< 8);
      quant_shifted[i] = quant_product[i] >>> product_shift;
      if (quant_shifted[i] > 29'sd2047) begin
        quant_level[i] = 12'sd2047;
      end else if (quant_shifted[i] < -29'sd2047) begin
        quant_level[i] = -12'sd2047;
      end else begin
        quant_level[i] = quant_shifted[i][11:0];
      end
      if (quant_shifted[i] > 29'sd15 || quant_shifted[i] < -29'sd15) begin
        quant_bin[i] = 4'd15;
      end else if (quant_shifted[i][28]) begin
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
    level <= quant_level;
    level_value <= product_value;
    level_size <= product_size;
    level_seq <= product_seq;
    level_tb <= product_tb;
    level_first <= product_first;
    level_last <= product_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dct_done_valid <= 1'b0;
    end else begin
      dct_done_valid <= dct_wr_valid && level_last;
    end
  end

  always_ff @(posedge column_clock) begin
    if (dct_wr_valid && level_last) begin
      dct_done_seq <= level_seq;
    end
  end

  // DEQUANTIZATION PRODUCTS

  logic [11:0]        level_scale;
  logic [3:0]         level_shift;
  logic [14:0]        level_offset [4];
  logic signed [18:0] level_half [4][2];

  always_comb begin
    level_scale = level_size ? quant_dct8[27:16] : quant_dct4[27:16];
    level_shift = level_size ? quant_dct8[31:28] : quant_dct4[31:28];
    for (int i = 0; i < 4; i++) begin
      level_offset[i] = rounding_offset(level_shift, level[i][11]);
      level_half[i][0] = level[i] * $signed({1'b0, level_scale[5:0]}) + 19'($signed({1'b0, level_offset[i]}));
      level_half[i][1] = level[i] * $signed({1'b0, level_scale[11:6]});
    end
  end

  logic               dequant_valid;
  logic signed [18:0] dequant_half [4][2];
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
      dequant_valid <= dct_wr_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    dequant_half <= level_half;
    dequant_value <= level_value;
    dequant_size <= level_size;
    dequant_seq <= level_seq;
    dequant_tb <= level_tb;
    dequant_first <= level_first;
    dequant_last <= level_last;
  end

  // RECONSTRUCTION

  logic [3:0]         dequant_shift;
  logic signed [24:0] dequant_product [4];
  logic signed [24:0] dequant_shifted [4];
  logic [3:0]         dequant_far;

  // A reconstruction outside 18 bits is more than 16383 away from any coefficient
  always_comb begin
    dequant_shift = dequant_size ? quant_dct8[31:28] : quant_dct4[31:28];
    for (int i = 0; i < 4; i++) begin
      dequant_product[i] = 25'(dequant_half[i][0]) + (25'(dequant_half[i][1]) <<< 6);
      dequant_shifted[i] = dequant_product[i] >>> dequant_shift;
      dequant_far[i] = dequant_shifted[i] > 25'sd131071 || dequant_shifted[i] < -25'sd131072;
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
      reconstruction_valid <= dequant_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 4; i++) begin
      reconstruction[i] <= dequant_shifted[i][17:0];
    end
    reconstruction_far <= dequant_far;
    reconstruction_value <= dequant_value;
    reconstruction_size <= dequant_size;
    reconstruction_seq <= dequant_seq;
    reconstruction_tb <= dequant_tb;
    reconstruction_first <= dequant_first;
    reconstruction_last <= dequant_last;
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
    error <= error_clipped;
    error_size <= reconstruction_size;
    error_seq <= reconstruction_seq;
    error_tb <= reconstruction_tb;
    error_first <= reconstruction_first;
    error_last <= reconstruction_last;
  end

  // SQUARES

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
      square_valid <= error_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 4; i++) begin
      square_half[i][0] <= error[i] * error[i][6:0];
      square_half[i][1] <= error[i] * error[i][13:7];
    end
    square_size <= error_size;
    square_seq <= error_seq;
    square_tb <= error_tb;
    square_first <= error_first;
    square_last <= error_last;
  end

  // GROUP SUM

  logic [29:0] square_sum;

  always_comb begin
    square_sum = 30'(square_half[0][0]) + 30'(square_half[1][0]) + 30'(square_half[2][0]) + 30'(square_half[3][0])
               + (30'(square_half[0][1]) << 7) + (30'(square_half[1][1]) << 7)
               + (30'(square_half[2][1]) << 7) + (30'(square_half[3][1]) << 7);
  end

  logic        sum_valid;
  logic [29:0] group_sum;
  logic        sum_size;
  logic [1:0]  sum_seq;
  logic [1:0]  sum_tb;
  logic        sum_first;
  logic        sum_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= square_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    group_sum <= square_sum;
    sum_size <= square_size;
    sum_seq <= square_seq;
    sum_tb <= square_tb;
    sum_first <= square_first;
    sum_last <= square_last;
  end

  // DISTORTION

  // Each sum starts at the rounding half of its final shift (8x8: 4, 4x4: 6)
  logic [33:0] energy_8x8;                        // TB 0 of either size
  logic [31:0] energy_right;                      // TB 1
  logic [31:0] energy_bottom;                     // TB 2
  logic [31:0] energy_corner;                     // TB 3
  logic [33:0] energy_base;
  logic [33:0] energy_next;
  logic        distortion_size;

  always_comb begin
    case (sum_tb)
      2'd0: energy_base = energy_8x8;
      2'd1: energy_base = 34'(energy_right);
      2'd2: energy_base = 34'(energy_bottom);
      default: energy_base = 34'(energy_corner);
    endcase
    if (sum_first) begin
      energy_base = sum_size ? 34'd8 : 34'd32;
    end
    energy_next = energy_base + 34'(group_sum);
  end

  always_ff @(posedge column_clock) begin
    if (sum_valid) begin
      case (sum_tb)
        2'd0: energy_8x8 <= energy_next;
        2'd1: energy_right <= energy_next[31:0];
        2'd2: energy_bottom <= energy_next[31:0];
        default: energy_corner <= energy_next[31:0];
      endcase
    end
    if (sum_valid && sum_last) begin
      dct_dist_seq <= sum_seq;
      distortion_size <= sum_size;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dct_dist_valid <= 1'b0;
    end else begin
      dct_dist_valid <= sum_valid && sum_last;
    end
  end

  always_comb begin
    if (distortion_size) begin
      dct_dist = {90'd0, energy_8x8[33:4]};
    end else begin
      dct_dist = {4'd0, energy_corner[31:6], 4'd0, energy_bottom[31:6], 4'd0, energy_right[31:6], 4'd0, energy_8x8[31:6]};
    end
  end

  // COLUMN CLOCK

  assign column_enable = reading || hold_valid || operand_valid || part_valid || coefficient_valid || second_valid
                       || product_valid || dct_wr_valid || dequant_valid || reconstruction_valid || error_valid
                       || square_valid || sum_valid;

  // CHECKS

  // No row lands in a half before its last read, and gates follow the beats
  always_ff @(posedge clk) begin
    if (rst_n && row_sum_valid && column_active && column_half == row_sum_half) begin
      assert (!row_sum_y[2] && column_index == 3'd7 && column_phase);
    end
    if (rst_n) begin
      assert (!gate_valid || gate_seq == candidate_seq[gate_seq[0]]);
    end
  end

endmodule
