// Shared rate estimator with the level buffers of both paths.
module rdo_rate_est #(
  parameter int LANES = 6
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [2047:0] tables,
  input  logic          ts_wr_valid,
  input  logic          ts_wr_slot,
  input  logic [2:0]    ts_wr_y,
  // Halves start at 0 or 4, so only bit 2 of x0 and y0 is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    ts_wr_x0,
  input  logic [15:0]   ts_wr_bins,
  input  logic          dct_wr_valid,
  input  logic          dct_wr_slot,
  input  logic [2:0]    dct_wr_x,
  input  logic [2:0]    dct_wr_y0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]   dct_wr_bins,
  input  logic          gate_valid,
  input  logic [1:0]    gate_seq,
  input  logic          gate_size,
  input  logic [3:0]    gate_ts_live,
  input  logic [3:0]    gate_dct_live,
  input  logic          dct_done_valid,
  input  logic [1:0]    dct_done_seq,
  output logic [1:0]    ts_slot_free,
  output logic [1:0]    dct_slot_free,
  output logic          rate_valid,
  output logic          rate_path,
  output logic [1:0]    rate_seq,
  output logic [55:0]   rate_tb
);

  localparam int HISTORY = 8;  // bins kept per path, the longest neighbor distance
  localparam int WINDOW = HISTORY + LANES;

  // Entry {y, x} of scan index i, 4x4 TBs at 0 to 15 and 8x8 at 64 to 127.
  // The DCT table is the transform-skip scan read backwards.
  function automatic logic [767:0] scan_table(input logic reverse);
    logic [767:0] table_bits;
    int size;
    int index;
    int entry;
    table_bits = '0;
    for (int size8 = 0; size8 < 2; size8++) begin
      size = size8 == 1 ? 8 : 4;
      index = 0;
      for (int diagonal = 0; diagonal <= 2 * size - 2; diagonal++) begin
        for (int x = 0; x < size; x++) begin
          if (diagonal - x >= 0 && diagonal - x < size) begin
            entry = reverse ? size * size - 1 - index : index;
            table_bits[6 * (64 * size8 + entry) +: 6] = {3'(diagonal - x), 3'(x)};
            index++;
          end
        end
      end
    end
    return table_bits;
  endfunction

  function automatic logic [1:0] first_live(input logic [3:0] live);
    logic [1:0] tb;
    tb = 2'd3;
    for (int t = 2; t >= 0; t--) begin
      if (live[t]) begin
        tb = 2'(t);
      end
    end
    return tb;
  endfunction

  // LEVEL BUFFERS

  logic [3:0] level [4][64];  // {path, slot}, position 8 * y + x

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int position = 0; position < 64; position++) begin
        if (ts_wr_valid && ts_wr_slot == slot[0] && ts_wr_y == position[5:3] && ts_wr_x0[2] == position[2]) begin
          level[slot][position] <= ts_wr_bins[4 * position[1:0] +: 4];
        end
        if (dct_wr_valid && dct_wr_slot == slot[0] && dct_wr_x == position[2:0] && dct_wr_y0[2] == position[5]) begin
          level[2 + slot][position] <= dct_wr_bins[4 * position[4:3] +: 4];
        end
      end
    end
  end

  // TRANSFORM-SKIP SLOTS

  logic [1:0] ts_busy;
  logic [3:0] ts_fill_count [2];
  logic [1:0] ts_filled;
  logic [1:0] ts_gated;
  logic [1:0] ts_gated_seq_high;
  logic [1:0] ts_gated_size;
  logic [3:0] ts_gated_live [2];
  logic [1:0] ts_gate_now;
  logic [1:0] ts_fill_now;
  logic [1:0] ts_take;
  logic [1:0] ts_first_write;
  logic [1:0] ts_send;

  for (genvar slot = 0; slot < 2; slot++) begin : g_ts_slot
    assign ts_gate_now[slot] = gate_valid && gate_seq[0] == slot[0];
    assign ts_fill_now[slot] = ts_wr_valid && ts_wr_slot == slot[0] && ts_fill_count[slot] == 4'd15;
    assign ts_first_write[slot] = ts_wr_valid && ts_wr_slot == slot[0] && ts_fill_count[slot] == 4'd0;
    assign ts_take[slot] = (ts_gated[slot] || ts_gate_now[slot]) && (ts_filled[slot] || ts_fill_now[slot]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ts_busy[slot] <= 1'b0;
        ts_fill_count[slot] <= 4'd0;
        ts_filled[slot] <= 1'b0;
        ts_gated[slot] <= 1'b0;
      end else begin
        if (ts_send[slot] || (ts_gate_now[slot] && gate_ts_live == 4'd0)) begin
          ts_busy[slot] <= 1'b0;
        end else if (ts_first_write[slot]) begin
          ts_busy[slot] <= 1'b1;
        end
        if (ts_wr_valid && ts_wr_slot == slot[0]) begin
          ts_fill_count[slot] <= ts_fill_count[slot] + 4'd1;
        end
        ts_filled[slot] <= !ts_take[slot] && (ts_filled[slot] || ts_fill_now[slot]);
        ts_gated[slot] <= !ts_take[slot] && (ts_gated[slot] || ts_gate_now[slot]);
      end
    end

    always_ff @(posedge clk) begin
      if (ts_gate_now[slot]) begin
        ts_gated_seq_high[slot] <= gate_seq[1];
        ts_gated_size[slot] <= gate_size;
        ts_gated_live[slot] <= gate_ts_live;
      end
    end
  end

  assign ts_slot_free = ~ts_busy;

  // DCT SLOTS

  logic [1:0] dct_busy;
  logic [1:0] dct_send;
  logic [3:0] seq_size;
  logic [3:0] seq_dct_live [4];

  for (genvar slot = 0; slot < 2; slot++) begin : g_dct_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dct_busy[slot] <= 1'b0;
      end else if (dct_send[slot]) begin
        dct_busy[slot] <= 1'b0;
      end else if (dct_wr_valid && dct_wr_slot == slot[0]) begin
        dct_busy[slot] <= 1'b1;
      end
    end
  end

  assign dct_slot_free = ~dct_busy;

  // The gate of a candidate can come while its DCT slot still holds the candidate before last
  always_ff @(posedge clk) begin
    if (gate_valid) begin
      seq_size[gate_seq] <= gate_size;
      seq_dct_live[gate_seq] <= gate_dct_live;
    end
  end

  // NEW JOBS

  logic [1:0] new_valid;
  logic [1:0] new_seq [2];
  logic [1:0] new_size;
  logic [3:0] new_live [2];

  always_comb begin
    new_valid[0] = 1'b0;
    new_seq[0] = 2'd0;
    new_size[0] = 1'b0;
    new_live[0] = 4'd0;
    for (int slot = 0; slot < 2; slot++) begin
      if (ts_take[slot]) begin
        new_seq[0] = ts_gate_now[slot] ? gate_seq : {ts_gated_seq_high[slot], slot[0]};
        new_size[0] = ts_gate_now[slot] ? gate_size : ts_gated_size[slot];
        new_live[0] = ts_gate_now[slot] ? gate_ts_live : ts_gated_live[slot];
        new_valid[0] = new_live[0] != 4'd0;
      end
    end
  end

  assign new_valid[1] = dct_done_valid;
  assign new_seq[1] = dct_done_seq;
  assign new_size[1] = seq_size[dct_done_seq];
  assign new_live[1] = seq_dct_live[dct_done_seq];

  // PATH SCAN STATE

  logic             grant_valid;
  logic             grant_path;
  logic [3:0]       read_select;  // one-hot {path, slot} of the granted job
  logic [4*LANES-1:0] read_bins;

  logic [1:0]       run_valid;
  logic [1:0]       wait_valid;
  logic [1:0]       wait_seq [2];
  logic [1:0]       wait_size;
  logic [3:0]       wait_live [2];
  logic [1:0]       finish;
  logic [1:0]       load;
  logic [1:0]       run_next;
  logic [1:0]       next_seq [2];
  logic [1:0]       scan_size;
  logic [1:0]       scan_tb [2];
  logic [3:0]       scan_rest [2];
  logic [1:0]       scan_seq [2];
  logic [1:0]       scan_first;
  logic [1:0]       scan_last;
  logic [LANES-1:0] lane_valid [2];
  logic [LANES-1:0] lane_cross [2];
  logic [2:0]       lane_x [2][LANES];
  logic [2:0]       lane_y [2][LANES];
  logic [31:0]      history [2];

  for (genvar p = 0; p < 2; p++) begin : g_path
    localparam logic [767:0] SCAN = scan_table(p == 1);

    logic       granted;
    logic       path_clk;
    logic [1:0] source_seq;
    logic       source_size;
    logic [3:0] source_live;
    logic [5:0] advance;
    logic       next_size;
    logic [1:0] next_tb;
    logic [3:0] next_rest;
    logic [5:0] next_offset;
    logic       next_last;
    logic [31:0] history_next;
    logic [1:0] seq_q;
    logic       size_q;
    logic [1:0] tb_q;
    logic [3:0] rest_q;
    logic [5:0] offset_q;
    logic       first_q;
    logic       last_q;
    logic [31:0] history_q;

    assign granted = grant_valid && grant_path == p[0];
    assign finish[p] = granted && last_q;
    assign load[p] = (!run_valid[p] || finish[p]) && (wait_valid[p] || new_valid[p]);
    assign run_next[p] = (run_valid[p] && !finish[p]) || wait_valid[p] || new_valid[p];

    assign source_seq = wait_valid[p] ? wait_seq[p] : new_seq[p];
    assign source_size = wait_valid[p] ? wait_size[p] : new_size[p];
    assign source_live = wait_valid[p] ? wait_live[p] : new_live[p];

    // Job queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        run_valid[p] <= 1'b0;
        wait_valid[p] <= 1'b0;
      end else begin
        run_valid[p] <= run_next[p];
        if (load[p]) begin
          wait_valid[p] <= wait_valid[p] && new_valid[p];
        end else if (new_valid[p]) begin
          wait_valid[p] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (new_valid[p] && (wait_valid[p] || !load[p])) begin
        wait_seq[p] <= new_seq[p];
        wait_size[p] <= new_size[p];
        wait_live[p] <= new_live[p];
      end
    end

    // Next position of lane 0: a new job, or LANES positions on
    assign advance = offset_q + 6'(LANES);

    always_comb begin
      if (load[p]) begin
        next_seq[p] = source_seq;
        next_size = source_size;
        next_tb = source_size ? 2'd0 : first_live(source_live);
        next_rest = source_size ? 4'd0 : source_live & (source_live - 4'd1);
        next_offset = 6'd0;
      end else begin
        next_seq[p] = seq_q;
        next_size = size_q;
        next_tb = tb_q;
        next_rest = rest_q;
        next_offset = advance;
        if (!size_q && advance[4]) begin
          next_tb = first_live(rest_q);
          next_rest = rest_q & (rest_q - 4'd1);
          next_offset = {2'b00, advance[3:0]};
        end
      end
    end

    assign next_last = next_size ? next_offset >= 6'(64 - LANES) : next_offset >= 6'(16 - LANES) && next_rest == 4'd0;

    if (LANES >= HISTORY) begin : g_history_lanes
      assign history_next = read_bins[4*LANES-32 +: 32];
    end else begin : g_history_shift
      assign history_next = {read_bins, history_q[31:4*LANES]};
    end

    rdo_clock_gate u_path_gate (
      .clk         (clk),
      .enable      (load[p] | granted | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (path_clk)
    );

    always_ff @(posedge path_clk) begin
      seq_q <= next_seq[p];
      size_q <= next_size;
      tb_q <= next_tb;
      rest_q <= next_rest;
      offset_q <= next_offset;
      first_q <= load[p];
      last_q <= next_last;
      history_q <= history_next;
    end

    assign scan_seq[p] = seq_q;
    assign scan_size[p] = size_q;
    assign scan_tb[p] = tb_q;
    assign scan_rest[p] = rest_q;
    assign scan_first[p] = first_q;
    assign scan_last[p] = last_q;
    assign history[p] = history_q;

    // Lane positions, crossing at most once into the next live 4x4 TB
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic [6:0] index;
      logic [6:0] address;
      logic [5:0] entry;
      logic [1:0] tb;
      logic       valid_q;
      logic       cross_q;
      logic [2:0] x_q;
      logic [2:0] y_q;

      assign index = 7'(next_offset) + 7'(k);
      assign address = next_size ? {1'b1, index[5:0]} : {3'b000, index[3:0]};
      assign entry = SCAN[6 * address +: 6];
      assign tb = index[4] ? first_live(next_rest) : next_tb;

      always_ff @(posedge path_clk) begin
        valid_q <= next_size ? !index[6] : !index[4] || next_rest != 4'd0;
        cross_q <= !next_size && index[4];
        x_q <= next_size ? entry[2:0] : {tb[0], entry[1:0]};
        y_q <= next_size ? entry[5:3] : {tb[1], entry[4:3]};
      end

      assign lane_valid[p][k] = valid_q;
      assign lane_cross[p][k] = cross_q;
      assign lane_x[p][k] = x_q;
      assign lane_y[p][k] = y_q;
    end
  end

  // GRANT

  // Age counts back from the latest gate: every candidate with a job is at most
  // three behind it, because at most four candidates are in flight.
  logic [1:0] last_gate;
  logic [1:0] latest_gate;
  logic [1:0] ts_age;
  logic [1:0] dct_age;
  logic       grant_path_next;

  assign latest_gate = gate_valid ? gate_seq : last_gate;
  assign ts_age = latest_gate - next_seq[0];
  assign dct_age = latest_gate - next_seq[1];
  assign grant_path_next = run_next[1] && (!run_next[0] || dct_age > ts_age);

  always_ff @(posedge clk) begin
    last_gate <= latest_gate;
    grant_path <= grant_path_next;
    read_select <= 4'b0001 << {grant_path_next, next_seq[grant_path_next][0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= run_next[0] || run_next[1];
    end
  end

  // LOOP CYCLE: BUFFER READ

  logic [255:0] selected;
  logic         read_size;
  logic [1:0]   read_tb;
  logic [3:0]   read_rest;

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      selected[4 * position +: 4] = 4'd0;
      for (int buffer = 0; buffer < 4; buffer++) begin
        selected[4 * position +: 4] = selected[4 * position +: 4] | (read_select[buffer] ? level[buffer][position] : 4'd0);
      end
    end
  end

  assign read_size = scan_size[grant_path];
  assign read_tb = scan_tb[grant_path];
  assign read_rest = scan_rest[grant_path];

  // Neighbor a is left (TS) or right (DCT), b is above (TS) or below (DCT).
  // A select of 8 - d picks the bin d positions back in the scan.
  logic [LANES-1:0] near_a_enable;
  logic [LANES-1:0] near_b_enable;
  logic [2:0]       near_a_select [LANES];
  logic [2:0]       near_b_select [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_read
    logic [2:0] x;
    logic [2:0] y;
    logic [2:0] x_in;
    logic [2:0] y_in;
    logic [2:0] edge_high;
    logic [3:0] diagonal;
    logic [3:0] next_diagonal;
    logic [3:0] span;
    logic [3:0] distance_a;
    logic [3:0] distance_b;

    assign x = lane_x[grant_path][k];
    assign y = lane_y[grant_path][k];
    assign read_bins[4*k +: 4] = selected[4 * {y, x} +: 4];

    assign x_in = read_size ? x : {1'b0, x[1:0]};
    assign y_in = read_size ? y : {1'b0, y[1:0]};
    assign edge_high = read_size ? 3'd7 : 3'd3;
    assign diagonal = 4'(x_in) + 4'(y_in);
    assign next_diagonal = diagonal + 4'd1;
    assign span = read_size ? 4'd15 : 4'd7;

    always_comb begin
      if (!grant_path) begin
        near_a_enable[k] = x_in != 3'd0;
        near_b_enable[k] = y_in != 3'd0;
        distance_a = diagonal <= 4'(edge_high) ? next_diagonal : span + 4'd1 - diagonal;
        distance_b = diagonal <= 4'(edge_high) ? diagonal : span - diagonal;
      end else begin
        near_a_enable[k] = x_in != edge_high;
        near_b_enable[k] = y_in != edge_high;
        distance_a = next_diagonal <= 4'(edge_high) ? next_diagonal + 4'd1 : span - diagonal;
        distance_b = next_diagonal <= 4'(edge_high) ? next_diagonal : span - 4'd1 - diagonal;
      end
      near_a_select[k] = 3'(4'd8 - distance_a);
      near_b_select[k] = 3'(4'd8 - distance_b);
    end
  end

  // CONTEXT STAGE

  logic               pipe_clk;
  logic               context_valid;
  logic               context_path;
  logic [1:0]         context_seq;
  logic               context_first;
  logic               context_last;
  logic [4*WINDOW-1:0] context_window;  // history then this cycle's bins, oldest first
  logic [LANES-1:0]   context_lane_valid;
  logic [LANES-1:0]   context_cross;
  logic [LANES-1:0]   context_a_enable;
  logic [LANES-1:0]   context_b_enable;
  logic [2:0]         context_a_select [LANES];
  logic [2:0]         context_b_select [LANES];
  logic [1:0]         context_tb_current;
  logic [1:0]         context_tb_next;

  rdo_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (grant_valid | context_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= 1'b0;
    end else begin
      context_valid <= grant_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    context_path <= grant_path;
    context_seq <= scan_seq[grant_path];
    context_first <= scan_first[grant_path];
    context_last <= scan_last[grant_path];
    context_window <= {read_bins, history[grant_path]};
    context_lane_valid <= lane_valid[grant_path];
    context_cross <= lane_cross[grant_path];
    context_a_enable <= near_a_enable;
    context_b_enable <= near_b_enable;
    context_a_select <= near_a_select;
    context_b_select <= near_b_select;
    context_tb_current <= read_tb;
    context_tb_next <= first_live(read_rest);
  end

  // COST STAGE

  logic [1023:0]      path_table;
  logic [7:0]         lane_cost [LANES];
  logic               cost_valid;
  logic               cost_path;
  logic [1:0]         cost_seq;
  logic               cost_first;
  logic               cost_last;
  logic [7:0]         cost_lane [LANES];
  logic [LANES-1:0]   cost_current;
  logic [LANES-1:0]   cost_next;
  logic [1:0]         cost_tb_current;
  logic [1:0]         cost_tb_next;

  assign path_table = context_path ? tables[2047:1024] : tables[1023:0];

  for (genvar k = 0; k < LANES; k++) begin : g_cost
    logic [31:0] near;
    logic [3:0]  bin;
    logic [3:0]  a;
    logic [3:0]  b;
    logic [2:0]  a_term;
    logic [2:0]  b_term;
    logic [3:0]  sum;
    logic [2:0]  context_index;
    logic [7:0]  row_cost [8];

    assign near = context_window[4*k +: 32];
    assign bin = context_window[4*(HISTORY+k) +: 4];
    assign a = context_a_enable[k] ? near[4*context_a_select[k] +: 4] : 4'd0;
    assign b = context_b_enable[k] ? near[4*context_b_select[k] +: 4] : 4'd0;
    assign a_term = a > 4'd4 ? 3'd4 : a[2:0];
    assign b_term = b > 4'd4 ? 3'd4 : b[2:0];
    assign sum = 4'(a_term) + 4'(b_term);
    assign context_index = sum > 4'd7 ? 3'd7 : sum[2:0];

    // The bin select runs while the context is still being formed
    for (genvar c = 0; c < 8; c++) begin : g_row
      assign row_cost[c] = path_table[128*c + 8*bin +: 8];
    end

    assign lane_cost[k] = row_cost[context_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= context_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    cost_path <= context_path;
    cost_seq <= context_seq;
    cost_first <= context_first;
    cost_last <= context_last;
    cost_lane <= lane_cost;
    cost_current <= context_lane_valid & ~context_cross;
    cost_next <= context_lane_valid & context_cross;
    cost_tb_current <= context_tb_current;
    cost_tb_next <= context_tb_next;
  end

  // RATE SUMS

  logic [10:0] sum_current;
  logic [10:0] sum_next;
  logic [13:0] tb_add [4];
  logic [55:0] rate_sum [2];

  always_comb begin
    sum_current = 11'd0;
    sum_next = 11'd0;
    for (int k = 0; k < LANES; k++) begin
      sum_current = sum_current + (cost_current[k] ? 11'(cost_lane[k]) : 11'd0);
      sum_next = sum_next + (cost_next[k] ? 11'(cost_lane[k]) : 11'd0);
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_tb_add
    assign tb_add[t] = (cost_tb_current == 2'(t) ? 14'(sum_current) : 14'd0) | (cost_tb_next == 2'(t) ? 14'(sum_next) : 14'd0);
  end

  for (genvar p = 0; p < 2; p++) begin : g_sum
    logic        sum_clk;
    logic [55:0] sum_q;

    rdo_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      ((cost_valid & (cost_path == p[0])) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    // The first cycle of a job clears every TB, so TBs that are not live report 0
    always_ff @(posedge sum_clk) begin
      for (int t = 0; t < 4; t++) begin
        sum_q[14*t +: 14] <= (cost_first ? 14'd0 : sum_q[14*t +: 14]) + tb_add[t];
      end
    end

    assign rate_sum[p] = sum_q;
  end

  // RATE RESULT

  for (genvar slot = 0; slot < 2; slot++) begin : g_send
    assign ts_send[slot] = cost_valid && cost_last && !cost_path && cost_seq[0] == slot[0];
    assign dct_send[slot] = cost_valid && cost_last && cost_path && cost_seq[0] == slot[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= cost_valid && cost_last;
    end
  end

  always_ff @(posedge clk) begin
    rate_path <= cost_path;
    rate_seq <= cost_seq;
  end

  assign rate_tb = rate_path ? rate_sum[1] : rate_sum[0];

endmodule
