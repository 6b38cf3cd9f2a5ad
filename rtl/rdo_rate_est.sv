// Shared rate estimator with the level buffers of both paths.
module rdo_rate_est #(
  parameter int LANES = 6
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [2047:0] tables,
  input  logic          beat_valid,
  input  logic [3:0]    beat_index,
  input  logic [1:0]    beat_seq,
  input  logic          ts_wr_valid,
  input  logic [1:0]    ts_wr_seq,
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
  output logic          ts_slot_free,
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

  // TRANSFORM-SKIP SLOT ALLOCATION

  // The candidates take three TS slots in turn. A TS job can wait behind the
  // DCT job of the candidate before it, and the third slot keeps that wait
  // away from the admission of the next candidates.
  logic [2:0] ts_next_slot;      // one-hot slot of the next candidate
  logic [2:0] ts_slot_hot [4];   // one-hot slot of each sequence number
  logic       candidate_start;
  logic [2:0] ts_write_hot;
  logic [2:0] ts_gate_hot;

  assign candidate_start = beat_valid && beat_index == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_next_slot <= 3'b001;
    end else if (candidate_start) begin
      ts_next_slot <= {ts_next_slot[1:0], ts_next_slot[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_start) begin
      ts_slot_hot[beat_seq] <= ts_next_slot;
    end
  end

  assign ts_write_hot = ts_wr_valid ? ts_slot_hot[ts_wr_seq] : 3'b000;
  assign ts_gate_hot = gate_valid ? ts_slot_hot[gate_seq] : 3'b000;

  // LEVEL BUFFERS

  logic [3:0] level [5][64];  // TS slots 0 to 2, DCT slots 3 and 4, position 8 * y + x

  always_ff @(posedge clk) begin
    for (int position = 0; position < 64; position++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (ts_write_hot[slot] && ts_wr_y == position[5:3] && ts_wr_x0[2] == position[2]) begin
          level[slot][position] <= ts_wr_bins[4 * position[1:0] +: 4];
        end
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (dct_wr_valid && dct_wr_slot == slot[0] && dct_wr_x == position[2:0] && dct_wr_y0[2] == position[5]) begin
          level[3 + slot][position] <= dct_wr_bins[4 * position[4:3] +: 4];
        end
      end
    end
  end

  // JOB QUEUE STATE

  logic [1:0] run_valid;
  logic [1:0] wait_valid;
  logic [1:0] wait_seq [2];
  logic [1:0] wait_size;
  logic [3:0] wait_live [2];
  logic [1:0] finish;
  logic [1:0] load;

  // TRANSFORM-SKIP SLOTS

  logic [2:0] ts_busy;
  logic [3:0] ts_fill_count [3];
  logic [2:0] ts_fill_last;  // the next write completes the slot
  logic [2:0] ts_filled;
  logic [2:0] ts_gated;
  logic [1:0] ts_gated_seq [3];
  logic [2:0] ts_gated_size;
  logic [3:0] ts_gated_live [3];
  logic [2:0] ts_gated_job;  // some TB is TS-live
  logic [2:0] ts_fill_now;
  logic [2:0] ts_take;
  logic [2:0] ts_new;
  logic [2:0] ts_first_write;
  logic [2:0] ts_send;

  for (genvar slot = 0; slot < 3; slot++) begin : g_ts_slot
    assign ts_fill_now[slot] = ts_write_hot[slot] && ts_fill_last[slot];
    assign ts_first_write[slot] = ts_write_hot[slot] && ts_fill_count[slot] == 4'd0;

    // A job is taken from registers only, a cycle after its gate and last
    // write, to keep the slot selects out of the estimator loop. It waits in
    // its slot while the TS queue is full. Only one slot can wait this way,
    // because the queued jobs hold the other two.
    assign ts_take[slot] = ts_gated[slot] && ts_filled[slot] && (!wait_valid[0] || !ts_gated_job[slot]);
    assign ts_new[slot] = ts_take[slot] && ts_gated_job[slot];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ts_busy[slot] <= 1'b0;
        ts_fill_count[slot] <= 4'd0;
        ts_fill_last[slot] <= 1'b0;
        ts_filled[slot] <= 1'b0;
        ts_gated[slot] <= 1'b0;
      end else begin
        if (ts_send[slot] || (ts_gate_hot[slot] && gate_ts_live == 4'd0)) begin
          ts_busy[slot] <= 1'b0;
        end else if (ts_first_write[slot]) begin
          ts_busy[slot] <= 1'b1;
        end
        if (ts_write_hot[slot]) begin
          ts_fill_count[slot] <= ts_fill_count[slot] + 4'd1;
          ts_fill_last[slot] <= ts_fill_count[slot] == 4'd14;
        end
        ts_filled[slot] <= !ts_take[slot] && (ts_filled[slot] || ts_fill_now[slot]);
        ts_gated[slot] <= !ts_take[slot] && (ts_gated[slot] || ts_gate_hot[slot]);
      end
    end

    always_ff @(posedge clk) begin
      if (ts_gate_hot[slot]) begin
        ts_gated_seq[slot] <= gate_seq;
        ts_gated_size[slot] <= gate_size;
        ts_gated_live[slot] <= gate_ts_live;
        ts_gated_job[slot] <= gate_ts_live != 4'd0;
      end
    end
  end

  assign ts_slot_free = |(ts_next_slot & ~ts_busy);

  // DCT SLOTS

  logic [1:0] dct_busy;
  logic [1:0] running_seq [2];  // sequence number of each path's job
  logic       dct_near_finish;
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

  // The gate of a candidate can come while its DCT slot still holds the candidate before last
  always_ff @(posedge clk) begin
    if (gate_valid) begin
      seq_size[gate_seq] <= gate_size;
      seq_dct_live[gate_seq] <= gate_dct_live;
    end
  end

  // NEW JOBS

  assert property (@(posedge clk) disable iff (!rst_n) (ts_new & (ts_new - 3'd1)) == 3'd0);

  logic [1:0] new_valid;
  logic [1:0] new_seq [2];
  logic [1:0] new_size;
  logic [3:0] new_live [2];

  always_comb begin
    new_valid[0] = 1'b0;
    new_seq[0] = 2'd0;
    new_size[0] = 1'b0;
    new_live[0] = 4'd0;
    for (int slot = 0; slot < 3; slot++) begin
      if (ts_new[slot]) begin
        new_valid[0] = 1'b1;
        new_seq[0] = ts_gated_seq[slot];
        new_size[0] = ts_gated_size[slot];
        new_live[0] = ts_gated_live[slot];
      end
    end
  end

  assign new_valid[1] = dct_done_valid;
  assign new_seq[1] = dct_done_seq;
  assign new_size[1] = seq_size[dct_done_seq];
  assign new_live[1] = seq_dct_live[dct_done_seq];

  // PATH SCAN STATE

  // Each path keeps the lane positions of its next grant and of the grant
  // after it, so the read address of a cycle comes from a register and the
  // scan table lookup has a whole cycle.
  logic [1:0]       grant;  // one-hot path of this cycle's read
  logic             grant_valid;
  logic             grant_path;
  logic             grant_path_next;
  logic [1:0]       last_gate;
  logic [1:0]       latest_gate;
  logic [1:0]       source_age [2];
  logic [1:0]       held_age [2];
  logic [4*LANES-1:0] read_bins;
  logic [2:0]       ts_read_hot;

  logic [1:0]       run_next;
  logic [1:0]       job_seq_next [2];
  logic [1:0]       job_size_next;
  logic [1:0]       first_next;
  logic [1:0]       last_next;
  logic [LANES-1:0] lane_valid_next [2];
  logic [1:0]       lane_tb_next [2][LANES];
  logic [5:0]       lane_position_next [2][LANES];  // {y, x}
  logic [31:0]      history [2];

  for (genvar p = 0; p < 2; p++) begin : g_path
    localparam logic [767:0] SCAN = scan_table(p == 1);

    logic        granted;
    logic        path_clk;
    logic [1:0]  source_seq;
    logic        source_size;
    logic [3:0]  source_live;
    logic [1:0]  source_tb;
    logic [3:0]  source_rest;
    logic [5:0]  advance;
    logic        state_size_next;
    logic [1:0]  state_tb_next;
    logic [3:0]  state_rest_next;
    logic [5:0]  state_offset_next;
    logic        ahead_last_next;
    logic [31:0] history_next;
    logic [1:0]  seq_q;
    logic        size_q;
    logic [1:0]  tb_q;
    logic [3:0]  rest_q;
    logic [5:0]  offset_q;
    logic        first_q;
    logic        last_q;
    logic        ahead_last_q;
    logic [31:0] history_q;

    assign granted = grant[p];
    if (p == 0) begin : g_read_slot
      assign ts_read_hot = load[p] ? ts_slot_hot[source_seq] : ts_slot_hot[seq_q];
    end
    assign finish[p] = granted && last_q;
    assign running_seq[p] = seq_q;
    if (p == 1) begin : g_near_finish
      assign dct_near_finish = granted && (last_q || ahead_last_q);
    end
    assign load[p] = (!run_valid[p] || finish[p]) && (wait_valid[p] || new_valid[p]);
    assign run_next[p] = (run_valid[p] && !finish[p]) || wait_valid[p] || new_valid[p];

    assign source_seq = wait_valid[p] ? wait_seq[p] : new_seq[p];
    assign source_size = wait_valid[p] ? wait_size[p] : new_size[p];
    assign source_live = wait_valid[p] ? wait_live[p] : new_live[p];
    assign source_tb = source_size ? 2'd0 : first_live(source_live);
    assign source_rest = source_size ? 4'd0 : source_live & (source_live - 4'd1);
    assign source_age[p] = latest_gate - source_seq;
    assign held_age[p] = latest_gate - seq_q;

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

    // A path queues at most two jobs: one per DCT slot, and TS jobs wait for room
    assert property (@(posedge clk) disable iff (!rst_n) !(new_valid[p] && wait_valid[p] && !load[p]));

    always_ff @(posedge clk) begin
      if (new_valid[p] && (wait_valid[p] || !load[p])) begin
        wait_seq[p] <= new_seq[p];
        wait_size[p] <= new_size[p];
        wait_live[p] <= new_live[p];
      end
    end

    // Lane 0 of the grant after next: LANES on for a new job, else LANES
    // further on, crossing into the next live 4x4 TB
    assign advance = offset_q + 6'(LANES);

    always_comb begin
      if (load[p]) begin
        state_size_next = source_size;
        state_tb_next = source_tb;
        state_rest_next = source_rest;
        state_offset_next = 6'(LANES);
      end else begin
        state_size_next = size_q;
        state_tb_next = tb_q;
        state_rest_next = rest_q;
        state_offset_next = advance;
        if (!size_q && advance[4]) begin
          state_tb_next = first_live(rest_q);
          state_rest_next = rest_q & (rest_q - 4'd1);
          state_offset_next = {2'b00, advance[3:0]};
        end
      end
    end

    assign ahead_last_next = state_size_next ? state_offset_next >= 6'(64 - LANES) : state_offset_next >= 6'(16 - LANES) && state_rest_next == 4'd0;

    // Next grant: a new job starts at 0, and a job that runs on takes the
    // positions computed for it a cycle earlier
    assign job_seq_next[p] = load[p] ? source_seq : seq_q;
    assign job_size_next[p] = load[p] ? source_size : size_q;
    assign first_next[p] = load[p] || (first_q && !granted);
    assign last_next[p] = load[p] ? 1'b0 : granted ? ahead_last_q : last_q;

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
      seq_q <= job_seq_next[p];
      size_q <= state_size_next;
      tb_q <= state_tb_next;
      rest_q <= state_rest_next;
      offset_q <= state_offset_next;
      first_q <= first_next[p];
      last_q <= last_next[p];
      ahead_last_q <= ahead_last_next;
      history_q <= history_next;
    end

    assign history[p] = history_q;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic [6:0] index;
      logic [6:0] address;
      logic [5:0] entry;
      logic [5:0] start_entry;
      logic [5:0] ahead_entry;
      logic [1:0] tb;
      logic       valid;
      logic       lane_valid_q;
      logic [1:0] lane_tb_q;
      logic [5:0] lane_position_q;
      logic       ahead_valid_q;
      logic [1:0] ahead_tb_q;
      logic [5:0] ahead_position_q;

      assign index = 7'(offset_q) + 7'(LANES + k);
      assign address = size_q ? {1'b1, index[5:0]} : {3'b000, index[3:0]};
      assign start_entry = source_size ? SCAN[6 * (64 + k) +: 6] : SCAN[6 * k +: 6];
      assign ahead_entry = source_size ? SCAN[6 * (64 + LANES + k) +: 6] : SCAN[6 * (LANES + k) +: 6];

      // A new job stays in its first TB for two grants, since LANES is at most 8
      always_comb begin
        if (load[p]) begin
          entry = ahead_entry;
          tb = source_tb;
          valid = 1'b1;
        end else begin
          entry = SCAN[6 * address +: 6];
          tb = !size_q && index[4] ? first_live(rest_q) : tb_q;
          valid = size_q ? !index[6] : !index[4] || rest_q != 4'd0;
        end
      end

      always_comb begin
        if (load[p]) begin
          lane_valid_next[p][k] = 1'b1;
          lane_tb_next[p][k] = source_tb;
          lane_position_next[p][k] = source_size ? start_entry : {source_tb[1], start_entry[4:3], source_tb[0], start_entry[1:0]};
        end else if (granted) begin
          lane_valid_next[p][k] = ahead_valid_q;
          lane_tb_next[p][k] = ahead_tb_q;
          lane_position_next[p][k] = ahead_position_q;
        end else begin
          lane_valid_next[p][k] = lane_valid_q;
          lane_tb_next[p][k] = lane_tb_q;
          lane_position_next[p][k] = lane_position_q;
        end
      end

      always_ff @(posedge path_clk) begin
        lane_valid_q <= lane_valid_next[p][k];
        lane_tb_q <= lane_tb_next[p][k];
        lane_position_q <= lane_position_next[p][k];
        ahead_valid_q <= valid;
        ahead_tb_q <= tb;
        ahead_position_q <= state_size_next ? entry : {tb[1], entry[4:3], tb[0], entry[1:0]};
      end
    end
  end

  // DCT SLOT HAND-OFF

  // The oldest DCT job runs without a break, so a slot whose job reads for at
  // most one more cycle can be handed to the column stage: its first level
  // write comes several cycles after its first column read.
  for (genvar slot = 0; slot < 2; slot++) begin : g_dct_free
    assign dct_slot_free[slot] = !dct_busy[slot] || (dct_near_finish && running_seq[1][0] == slot[0]);
  end

  // GRANT

  // Age counts back from the latest gate: every candidate with a job is at most
  // three behind it, because at most four candidates are in flight. The four
  // age orders are compared before the loads that pick one of them are known.
  logic [3:0] dct_older;  // by {DCT loads, TS loads}
  logic       dct_first;

  assign latest_gate = gate_valid ? gate_seq : last_gate;

  for (genvar combination = 0; combination < 4; combination++) begin : g_order
    localparam bit TS_LOADS = combination % 2 == 1;
    localparam bit DCT_LOADS = combination / 2 == 1;

    assign dct_older[combination] = (DCT_LOADS ? source_age[1] : held_age[1]) > (TS_LOADS ? source_age[0] : held_age[0]);
  end

  assign dct_first = dct_older[{load[1], load[0]}];
  assign grant_path_next = run_next[1] && (!run_next[0] || dct_first);

  always_ff @(posedge clk) begin
    last_gate <= latest_gate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 2'b00;
    end else begin
      grant[0] <= run_next[0] && !grant_path_next;
      grant[1] <= grant_path_next;
    end
  end

  assign grant_valid = grant[0] || grant[1];
  assign grant_path = grant[1];

  // READ REGISTERS

  logic               pipe_clk;
  logic               context_valid;
  logic [4:0]         read_select;  // one-hot buffer of the granted job
  logic [1:0]         read_seq;
  logic               read_size;
  logic               read_first;
  logic               read_last;
  logic [LANES-1:0]   read_lane_valid;
  logic [1:0]         read_tb [LANES];
  logic [5:0]         read_position [LANES];

  rdo_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (run_next[0] | run_next[1] | grant_valid | context_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    read_select <= grant_path_next ? {job_seq_next[1][0], !job_seq_next[1][0], 3'b000} : {2'b00, ts_read_hot};
    read_seq <= job_seq_next[grant_path_next];
    read_size <= job_size_next[grant_path_next];
    read_first <= first_next[grant_path_next];
    read_last <= last_next[grant_path_next];
    read_lane_valid <= lane_valid_next[grant_path_next];
    for (int k = 0; k < LANES; k++) begin
      read_tb[k] <= lane_tb_next[grant_path_next][k];
      read_position[k] <= lane_position_next[grant_path_next][k];
    end
  end

  // LOOP CYCLE: BUFFER READ

  logic [255:0] selected;

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      selected[4 * position +: 4] = 4'd0;
      for (int buffer = 0; buffer < 5; buffer++) begin
        selected[4 * position +: 4] = selected[4 * position +: 4] | (read_select[buffer] ? level[buffer][position] : 4'd0);
      end
    end
  end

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

    assign x = read_position[k][2:0];
    assign y = read_position[k][5:3];
    logic [63:0] position_hot;

    // Decoded select, so the read is an AND-OR rather than a mux tree
    assign position_hot = 64'd1 << read_position[k];

    always_comb begin
      read_bins[4*k +: 4] = 4'd0;
      for (int position = 0; position < 64; position++) begin
        read_bins[4*k +: 4] = read_bins[4*k +: 4] | (position_hot[position] ? selected[4*position +: 4] : 4'd0);
      end
    end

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

  logic               context_path;
  logic [1:0]         context_seq;
  logic               context_first;
  logic               context_last;
  logic [4*WINDOW-1:0] context_window;  // history then this cycle's bins, oldest first
  logic [LANES-1:0]   context_lane_valid;
  logic [1:0]         context_tb [LANES];
  logic [LANES-1:0]   context_a_enable;
  logic [LANES-1:0]   context_b_enable;
  logic [2:0]         context_a_select [LANES];
  logic [2:0]         context_b_select [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= 1'b0;
    end else begin
      context_valid <= grant_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    context_path <= grant_path;
    context_seq <= read_seq;
    context_first <= read_first;
    context_last <= read_last;
    context_window <= {read_bins, history[grant_path]};
    context_lane_valid <= read_lane_valid;
    context_a_enable <= near_a_enable;
    context_b_enable <= near_b_enable;
    for (int k = 0; k < LANES; k++) begin
      context_tb[k] <= read_tb[k];
      context_a_select[k] <= near_a_select[k];
      context_b_select[k] <= near_b_select[k];
    end
  end

  // CARRY-SAVE REDUCTION

  // The lane costs of each TB are reduced in carry-save form, and each path
  // then adds its own sum, so that only the last adder propagates a carry.
  // Every sum fits 14 bits, so carries out of bit 13 are dropped.
  function automatic int terms_after(input int terms, input int steps);
    int count;
    count = terms;
    for (int step = 0; step < steps; step++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int steps_to_two(input int terms);
    int steps;
    steps = 0;
    while (terms_after(terms, steps) > 2) begin
      steps++;
    end
    return steps;
  endfunction

  localparam int STEPS = steps_to_two(LANES);
  localparam int FIRST = terms_after(LANES, 1);  // terms left after the step in the cost stage

  function automatic logic [13:0] carry_of(input logic [12:0] a, input logic [12:0] b, input logic [12:0] c);
    return {(a & b) | (a & c) | (b & c), 1'b0};
  endfunction

  // COST STAGE

  logic [1023:0]    path_table;
  logic [2:0]       window_term [WINDOW];
  logic [7:0]       lane_cost [LANES];
  logic [LANES-1:0] lane_in_tb [4];
  logic             cost_valid;
  logic             cost_path;
  logic [1:0]       cost_seq;
  logic             cost_first;
  logic             cost_last;
  logic [LANES-1:0][13:0] lane_reduced [4];
  logic [8:0]       cost_term [4][FIRST];  // the first reduction step of each TB

  assign path_table = (tables[2047:1024] & {1024{context_path}}) | (tables[1023:0] & {1024{!context_path}});

  for (genvar i = 0; i < WINDOW; i++) begin : g_term
    assign window_term[i] = context_window[4*i+2 +: 2] != 2'd0 ? 3'd4 : context_window[4*i +: 3];
  end

  for (genvar k = 0; k < LANES; k++) begin : g_cost
    logic [3:0] bin;
    logic [2:0] a_term;
    logic [2:0] b_term;
    logic [3:0] sum;
    logic [7:0] context_hot;
    logic [15:0] bin_hot;
    logic [7:0] row_cost [8];
    assign bin = context_window[4*(HISTORY+k) +: 4];
    assign a_term = context_a_enable[k] ? window_term[k + 32'(context_a_select[k])] : 3'd0;
    assign b_term = context_b_enable[k] ? window_term[k + 32'(context_b_select[k])] : 3'd0;
    assign sum = 4'(a_term) + 4'(b_term);

    // One-hot context and bin, the bin select of each row runs in parallel
    assign bin_hot = 16'd1 << bin;

    for (genvar c = 0; c < 8; c++) begin : g_row
      if (c < 7) begin : g_exact
        assign context_hot[c] = sum == 4'(c);
      end else begin : g_saturated
        assign context_hot[c] = sum >= 4'd7;
      end

      always_comb begin
        row_cost[c] = 8'd0;
        for (int n = 0; n < 16; n++) begin
          row_cost[c] = row_cost[c] | (bin_hot[n] ? path_table[128*c + 8*n +: 8] : 8'd0);
        end
      end
    end

    always_comb begin
      lane_cost[k] = 8'd0;
      for (int c = 0; c < 8; c++) begin
        lane_cost[k] = lane_cost[k] | (context_hot[c] ? row_cost[c] : 8'd0);
      end
    end

    for (genvar t = 0; t < 4; t++) begin : g_in_tb
      assign lane_in_tb[t][k] = context_lane_valid[k] && context_tb[k] == 2'(t);
    end
  end

  // The first carry-save step of every TB is taken here, where the cycle has
  // room, to shorten the rate sums. Its terms fit 9 bits.
  for (genvar t = 0; t < 4; t++) begin : g_first
    localparam int GROUPS = LANES / 3;

    logic [LANES-1:0][13:0] masked;

    for (genvar k = 0; k < LANES; k++) begin : g_mask
      assign masked[k] = lane_in_tb[t][k] ? 14'(lane_cost[k]) : 14'd0;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      assign lane_reduced[t][2*g] = masked[3*g] ^ masked[3*g+1] ^ masked[3*g+2];
      assign lane_reduced[t][2*g+1] = carry_of(masked[3*g][12:0], masked[3*g+1][12:0], masked[3*g+2][12:0]);
    end

    for (genvar r = 3 * GROUPS; r < LANES; r++) begin : g_pass
      assign lane_reduced[t][r - GROUPS] = masked[r];
    end

    for (genvar u = FIRST; u < LANES; u++) begin : g_unused
      assign lane_reduced[t][u] = 14'd0;
    end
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
  end

  for (genvar t = 0; t < 4; t++) begin : g_cost_term
    for (genvar j = 0; j < FIRST; j++) begin : g_term
      always_ff @(posedge pipe_clk) begin
        cost_term[t][j] <= lane_reduced[t][j][8:0];
      end
    end
  end

  // RATE SUMS

  logic [13:0] lane_sum [4];
  logic [13:0] lane_carry [4];

  for (genvar t = 0; t < 4; t++) begin : g_tree
    logic [LANES-1:0][13:0] terms [1:STEPS] /* verilator split_var */;

    for (genvar k = 0; k < LANES; k++) begin : g_term
      if (k < FIRST) begin : g_kept
        assign terms[1][k] = 14'(cost_term[t][k]);
      end else begin : g_empty
        assign terms[1][k] = 14'd0;
      end
    end

    for (genvar step = 1; step < STEPS; step++) begin : g_step
      localparam int IN = terms_after(LANES, step);
      localparam int GROUPS = IN > 2 ? IN / 3 : 0;
      localparam int OUT = terms_after(LANES, step + 1);

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        assign terms[step+1][2*g] = terms[step][3*g] ^ terms[step][3*g+1] ^ terms[step][3*g+2];
        assign terms[step+1][2*g+1] = carry_of(terms[step][3*g][12:0], terms[step][3*g+1][12:0], terms[step][3*g+2][12:0]);
      end

      for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
        assign terms[step+1][r - GROUPS] = terms[step][r];
      end

      for (genvar u = OUT; u < LANES; u++) begin : g_unused
        assign terms[step+1][u] = 14'd0;
      end
    end

    assign lane_sum[t] = terms[STEPS][0];
    assign lane_carry[t] = terms[STEPS][1];
  end

  logic [55:0] rate_sum [2];

  for (genvar p = 0; p < 2; p++) begin : g_sum
    logic        sum_clk;
    logic [55:0] sum_next;
    logic [55:0] sum_q;

    rdo_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      ((cost_valid & (cost_path == p[0])) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    // The first cycle of a job clears every TB, so TBs that are not live report 0
    for (genvar t = 0; t < 4; t++) begin : g_tb
      logic [13:0] previous;
      logic [13:0] partial;
      logic [13:0] carry;

      assign previous = cost_first ? 14'd0 : sum_q[14*t +: 14];
      assign partial = previous ^ lane_sum[t] ^ lane_carry[t];
      assign carry = carry_of(previous[12:0], lane_sum[t][12:0], lane_carry[t][12:0]);
      assign sum_next[14*t +: 14] = partial + carry;
    end

    always_ff @(posedge sum_clk) begin
      sum_q <= sum_next;
    end

    assign rate_sum[p] = sum_q;
  end

  // RATE RESULT

  assign ts_send = finish[0] ? ts_slot_hot[running_seq[0]] : 3'b000;

  for (genvar slot = 0; slot < 2; slot++) begin : g_send
    assign dct_send[slot] = finish[1] && running_seq[1][0] == slot[0];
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

  // No level write meets a DCT slot that its job still reads
  assert property (@(posedge clk) disable iff (!rst_n) !(dct_wr_valid && run_valid[1] && !finish[1] && running_seq[1][0] == dct_wr_slot));

endmodule
