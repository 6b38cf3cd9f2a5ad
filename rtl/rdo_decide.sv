// TB costs and choices, decision records and the CU winner.
module rdo_decide (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          beat_valid,
  input  logic [3:0]    beat_index,
  input  logic [1:0]    beat_seq,
  input  logic [1:0]    beat_pred,
  input  logic [1:0]    beat_region,
  input  logic          beat_size,
  input  logic          beat_dir,
  input  logic          beat_frame_flag,
  input  logic          beat_cfg_flag,
  input  logic          gate_valid,
  input  logic [1:0]    gate_seq,
  input  logic [3:0]    gate_ts_live,
  input  logic [3:0]    gate_dct_live,
  input  logic          ts_dist_valid,
  input  logic [1:0]    ts_dist_seq,
  input  logic [119:0]  ts_dist,
  input  logic          dct_dist_valid,
  input  logic [1:0]    dct_dist_seq,
  input  logic [119:0]  dct_dist,
  input  logic          rate_valid,
  input  logic          rate_path,
  input  logic [1:0]    rate_seq,
  input  logic [55:0]   rate_tb,
  input  logic [15:0]   lambda,
  output logic          rec_valid,
  output logic [47:0]   rec_data,
  output logic          win_valid,
  output logic [1:0]    win_pred
);

  // ENTRIES, ONE PER SEQ

  // A cost register holds the distortion or the rate term, whichever came
  // first, and then their sum. dct_lower compares the two paths' costs of a TB
  // and is written by the update that completes the later path.
  logic [3:0]  info_in;
  logic [3:0]  gate_in;
  logic [3:0]  ts_dist_in;
  logic [3:0]  ts_rate_in;
  logic [3:0]  dct_dist_in;
  logic [3:0]  dct_rate_in;
  logic [1:0]  entry_pred [4];
  logic [1:0]  entry_region [4];
  logic        entry_size [4];
  logic        entry_dir [4];
  logic        entry_frame [4];
  logic        entry_cfg [4];
  logic [3:0]  entry_ts_live [4];
  logic [3:0]  entry_dct_live [4];
  logic [30:0] entry_ts_cost [4][4];
  logic [30:0] entry_dct_cost [4][4];
  logic        entry_dct_lower [4][4];

  logic        info_now;
  logic [1:0]  head;
  logic        issue;

  assign info_now = beat_valid && beat_index == 4'd15;

  // RATE TERMS

  // lambda * R is kept in carry-save form, a sum and a carry vector, so that
  // the late rate input sees no carry chain before its register. The update
  // adds both vectors. Every vector of the tree is at most the product, which
  // is below 2^30, so no bit is lost at 30 bits.
  logic        product_valid;
  logic        product_path;
  logic [1:0]  product_seq;
  logic [25:0] product_sum [4];    // bits 29:4 of the sum vector
  logic [25:0] product_carry [4];  // bits 29:4 of the carry vector
  logic [1:0]  product_round [4];  // carry of bits 3:0 with the rounding half

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= rate_valid;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_product
    logic [13:0] rate;
    logic [29:0] partial [14];
    logic [29:0] level1 [10];
    logic [29:0] level2 [7];
    logic [29:0] level3 [5];
    logic [29:0] level4 [4];
    logic [29:0] level5 [3];
    logic [29:0] level6 [2];
    logic [5:0]  low;

    assign rate = rate_tb[14*t +: 14];

    // Partial products and 3:2 compressor levels
    always_comb begin
      for (int i = 0; i < 14; i++) begin
        partial[i] = rate[i] ? 30'(lambda) << i : 30'd0;
      end
      for (int g = 0; g < 4; g++) begin
        level1[2*g] = partial[3*g] ^ partial[3*g+1] ^ partial[3*g+2];
        level1[2*g+1] = ((partial[3*g] & partial[3*g+1]) | (partial[3*g] & partial[3*g+2]) | (partial[3*g+1] & partial[3*g+2])) << 1;
      end
      level1[8] = partial[12];
      level1[9] = partial[13];
      for (int g = 0; g < 3; g++) begin
        level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
        level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
      end
      level2[6] = level1[9];
      for (int g = 0; g < 2; g++) begin
        level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
        level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2]) | (level2[3*g+1] & level2[3*g+2])) << 1;
      end
      level3[4] = level2[6];
      level4[0] = level3[0] ^ level3[1] ^ level3[2];
      level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
      level4[2] = level3[3];
      level4[3] = level3[4];
      level5[0] = level4[0] ^ level4[1] ^ level4[2];
      level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
      level5[2] = level4[3];
      level6[0] = level5[0] ^ level5[1] ^ level5[2];
      level6[1] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;
    end

    assign low = 6'(level6[0][3:0]) + 6'(level6[1][3:0]) + 6'd8;

    always_ff @(posedge clk) begin
      product_sum[t] <= level6[0][29:4];
      product_carry[t] <= level6[1][29:4];
      product_round[t] <= low[5:4];
    end
  end

  always_ff @(posedge clk) begin
    product_path <= rate_path;
    product_seq <= rate_seq;
  end

  // DISTORTIONS AND UPDATE CONTROL

  // A distortion waits here for at least a cycle. It is stored as it is when
  // its rate has not been added yet, merges with a rate term being added for
  // the same entry, or else takes the adder in a cycle without a rate term.
  // Each cycle's update is chosen in the cycle before, so that its entry
  // selects and its distortion operand come from registers.
  logic [1:0]   dist_arrive;
  logic [1:0]   dist_arrive_seq [2];
  logic [1:0]   dist_pending;
  logic [1:0]   dist_seq [2];
  logic [119:0] dist_value [2];
  logic [1:0]   dist_merge;
  logic [1:0]   dist_add;
  logic [1:0]   dist_store;

  logic [3:0]   ts_dist_kept;
  logic [3:0]   ts_rate_kept;
  logic [3:0]   dct_dist_kept;
  logic [3:0]   dct_rate_kept;
  logic [1:0]   pending_next;
  logic [1:0]   seq_next [2];
  logic [1:0]   rate_in_next;
  logic [1:0]   merge_next;
  logic [1:0]   add_next;
  logic [1:0]   store_next;
  logic         update_valid_next;
  logic         update_path_next;
  logic [1:0]   update_seq_next;
  logic [7:0]   update_hot_next;    // one-hot {path, seq} of the entry updated
  logic         update_own_next;    // the entry holds this path's distortion

  assign dist_arrive = {dct_dist_valid, ts_dist_valid};
  assign dist_arrive_seq[0] = ts_dist_seq;
  assign dist_arrive_seq[1] = dct_dist_seq;

  for (genvar p = 0; p < 2; p++) begin : g_dist
    assign pending_next[p] = dist_arrive[p] || (dist_pending[p] && !dist_merge[p] && !dist_add[p] && !dist_store[p]);
    assign seq_next[p] = dist_arrive[p] ? dist_arrive_seq[p] : dist_seq[p];
    assign merge_next[p] = pending_next[p] && rate_valid && rate_path == p[0] && rate_seq == seq_next[p];
    assign store_next[p] = pending_next[p] && !merge_next[p] && !rate_in_next[p];

    // Distortions of one path come a candidate apart, far more than the wait
    assert property (@(posedge clk) disable iff (!rst_n) !(dist_arrive[p] && dist_pending[p] && !dist_merge[p] && !dist_add[p] && !dist_store[p]));
  end

  assign rate_in_next[0] = ts_rate_kept[seq_next[0]];
  assign rate_in_next[1] = dct_rate_kept[seq_next[1]];
  assign add_next[0] = pending_next[0] && rate_in_next[0] && !rate_valid;
  assign add_next[1] = pending_next[1] && rate_in_next[1] && !rate_valid && !add_next[0];
  assign update_valid_next = rate_valid || add_next[0] || add_next[1];
  assign update_path_next = rate_valid ? rate_path : !add_next[0];
  assign update_seq_next = rate_valid ? rate_seq : seq_next[update_path_next];
  assign update_hot_next = 8'd1 << {update_path_next, update_seq_next};
  assign update_own_next = update_path_next ? dct_dist_kept[update_seq_next] : ts_dist_kept[update_seq_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_pending <= 2'b00;
      dist_merge <= 2'b00;
      dist_add <= 2'b00;
      dist_store <= 2'b00;
    end else begin
      dist_pending <= pending_next;
      dist_merge <= merge_next;
      dist_add <= add_next;
      dist_store <= store_next;
    end
  end

  always_ff @(posedge clk) begin
    dist_seq[0] <= seq_next[0];
    dist_seq[1] <= seq_next[1];
  end

  always_ff @(posedge clk) begin
    if (ts_dist_valid) begin
      dist_value[0] <= ts_dist;
    end
    if (dct_dist_valid) begin
      dist_value[1] <= dct_dist;
    end
  end

  // UPDATE SELECTS PER TB

  // Every TB gets its own registered copy of the update's selects, so that
  // each copy drives only the adders and entries of its TB. Equal registers
  // of one module are merged by synthesis, so the copies are instances of
  // rdo_register_copy. update_dist is the distortion of the updated path as
  // dist_value will hold it in the update's cycle.
  logic [7:0]  update_write [4];   // one-hot {path, seq} entry write
  logic [7:0]  update_hot [4];     // one-hot {path, seq} entry read
  logic        update_path [4];    // compare carry and sign
  logic        update_select [4];  // head copy cost selects
  logic        base_own [4];
  logic        base_dist [4];
  logic        addend_product [4];
  logic [29:0] update_dist [4];
  logic [7:0]  write_next;
  logic        base_own_next;
  logic        base_dist_next;

  assign write_next = rst_n && update_valid_next ? update_hot_next : 8'd0;
  assign base_own_next = !rate_valid || update_own_next;
  assign base_dist_next = rate_valid && !update_own_next && merge_next[update_path_next];

  for (genvar t = 0; t < 4; t++) begin : g_select
    rdo_register_copy #(.WIDTH(21)) u_select (
      .clk (clk),
      .d   ({write_next, update_hot_next, update_path_next, update_path_next, base_own_next, base_dist_next, rate_valid}),
      .q   ({update_write[t], update_hot[t], update_path[t], update_select[t], base_own[t], base_dist[t], addend_product[t]})
    );

    always_ff @(posedge clk) begin
      if (update_path_next) begin
        update_dist[t] <= dct_dist_valid ? dct_dist[30*t +: 30] : dist_value[1][30*t +: 30];
      end else begin
        update_dist[t] <= ts_dist_valid ? ts_dist[30*t +: 30] : dist_value[0][30*t +: 30];
      end
    end
  end

  // COST UPDATE

  // round(lambda * R, 4) is the sum of the two vectors' bits 29:4 and the
  // carry out of their bits 3:0 with 8 added. The update also finds whether
  // the DCT cost is now the lower.
  logic [30:0] update_cost [4];
  logic [30:0] update_other [4];
  logic        update_lower [4];

  for (genvar t = 0; t < 4; t++) begin : g_update
    logic [30:0] own;
    logic [30:0] base;
    logic [30:0] addend;
    logic [30:0] second;
    logic [1:0]  carry_in;
    logic [32:0] difference;

    // Entry reads as AND-OR on the decoded select
    always_comb begin
      own = 31'd0;
      update_other[t] = 31'd0;
      for (int seq = 0; seq < 4; seq++) begin
        own = own | (update_hot[t][seq] ? entry_ts_cost[seq][t] : 31'd0) | (update_hot[t][4 + seq] ? entry_dct_cost[seq][t] : 31'd0);
        update_other[t] = update_other[t] | (update_hot[t][seq] ? entry_dct_cost[seq][t] : 31'd0) | (update_hot[t][4 + seq] ? entry_ts_cost[seq][t] : 31'd0);
      end
    end

    // A rate term adds its two vectors to the entry, or to the distortion
    // that merges with it. A distortion alone adds to the entry.
    always_comb begin
      base = (base_own[t] ? own : 31'd0) | (base_dist[t] ? 31'(update_dist[t]) : 31'd0);
      addend = addend_product[t] ? 31'(product_sum[t]) : 31'(update_dist[t]);
      second = addend_product[t] ? 31'(product_carry[t]) : 31'd0;
      carry_in = addend_product[t] ? product_round[t] : 2'd0;
    end

    assign update_cost[t] = base + addend + second + 31'(carry_in);

    // DCT lower when the DCT cost is strictly below the TS cost, so equal
    // costs keep TS. The difference new - other takes one more in its carry
    // for a DCT update, so its sign gives new < other there, and new > other,
    // inverted, for a TS update.
    assign difference = 33'(base) + 33'(addend) + 33'(second) + {2'b11, ~update_other[t]} + 33'(carry_in) + 33'(update_path[t]);
    assign update_lower[t] = difference[32] ^ !update_path[t];
  end

  // ENTRY WRITES

  always_ff @(posedge clk) begin
    if (info_now) begin
      entry_pred[beat_seq] <= beat_pred;
      entry_region[beat_seq] <= beat_region;
      entry_size[beat_seq] <= beat_size;
      entry_dir[beat_seq] <= beat_dir && beat_pred == 2'd3;
      entry_frame[beat_seq] <= beat_frame_flag;
      entry_cfg[beat_seq] <= beat_cfg_flag;
    end
    if (gate_valid) begin
      entry_ts_live[gate_seq] <= gate_ts_live;
      entry_dct_live[gate_seq] <= gate_dct_live;
    end
    for (int seq = 0; seq < 4; seq++) begin
      for (int t = 0; t < 4; t++) begin
        if (update_write[t][seq]) begin
          entry_ts_cost[seq][t] <= update_cost[t];
        end else if (dist_store[0] && dist_seq[0] == seq[1:0]) begin
          entry_ts_cost[seq][t] <= 31'(dist_value[0][30*t +: 30]);
        end
        if (update_write[t][4 + seq]) begin
          entry_dct_cost[seq][t] <= update_cost[t];
        end else if (dist_store[1] && dist_seq[1] == seq[1:0]) begin
          entry_dct_cost[seq][t] <= 31'(dist_value[1][30*t +: 30]);
        end
        if (update_write[t][seq] || update_write[t][4 + seq]) begin
          entry_dct_lower[seq][t] <= update_lower[t];
        end
      end
    end
  end

  logic [3:0] ts_dist_next;
  logic [3:0] ts_rate_next;
  logic [3:0] dct_dist_next;
  logic [3:0] dct_rate_next;

  for (genvar seq = 0; seq < 4; seq++) begin : g_flags
    logic retire;

    assign retire = issue && head == seq[1:0];
    assign ts_dist_next[seq] = ts_dist_in[seq] || ((dist_merge[0] || dist_add[0] || dist_store[0]) && dist_seq[0] == seq[1:0]);
    assign ts_rate_next[seq] = ts_rate_in[seq] || (product_valid && !product_path && product_seq == seq[1:0]);
    assign dct_dist_next[seq] = dct_dist_in[seq] || ((dist_merge[1] || dist_add[1] || dist_store[1]) && dist_seq[1] == seq[1:0]);
    assign dct_rate_next[seq] = dct_rate_in[seq] || (product_valid && product_path && product_seq == seq[1:0]);
    assign ts_dist_kept[seq] = ts_dist_next[seq] && !retire;
    assign ts_rate_kept[seq] = ts_rate_next[seq] && !retire;
    assign dct_dist_kept[seq] = dct_dist_next[seq] && !retire;
    assign dct_rate_kept[seq] = dct_rate_next[seq] && !retire;

    always_ff @(posedge clk) begin
      if (!rst_n || retire) begin
        info_in[seq] <= 1'b0;
        gate_in[seq] <= 1'b0;
      end else begin
        info_in[seq] <= info_in[seq] || (info_now && beat_seq == seq[1:0]);
        gate_in[seq] <= gate_in[seq] || (gate_valid && gate_seq == seq[1:0]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ts_dist_in[seq] <= 1'b0;
        ts_rate_in[seq] <= 1'b0;
        dct_dist_in[seq] <= 1'b0;
        dct_rate_in[seq] <= 1'b0;
      end else begin
        ts_dist_in[seq] <= ts_dist_kept[seq];
        ts_rate_in[seq] <= ts_rate_kept[seq];
        dct_dist_in[seq] <= dct_dist_kept[seq];
        dct_rate_in[seq] <= dct_rate_kept[seq];
      end
    end
  end

  // HEAD COPY

  // The sum stage reads a copy of the oldest entry with its TB choices
  // made, so that no select by the head stands before its adders. An update
  // of the head entry writes the copy too, and the copy is reloaded in the
  // cycle after the head moves or its gate comes. The copy keeps both costs
  // of a TB beside its choice, so the compare in the update drives only the
  // choice bit.
  logic        copy_valid;
  logic        copy_ready;
  logic [1:0]  copy_pred;
  logic [1:0]  copy_region;
  logic        copy_size;
  logic        copy_dir;
  logic        copy_frame;
  logic        copy_cfg;
  logic        copy_both;
  logic [3:0]  copy_dct;
  logic [30:0] copy_ts_cost [4];   // 0 when TS is off
  logic [30:0] copy_dct_cost [4];
  logic        head_ready;
  logic [3:0]  head_ts_live;
  logic [3:0]  head_dct_live;

  // Ready once every input of the live paths is in, counting the update that
  // writes the copy in this cycle. The TS distortion comes for every
  // candidate, and is awaited so that none arrives after its record.
  assign head_ts_live = entry_ts_live[head];
  assign head_dct_live = entry_dct_live[head];
  assign head_ready = info_in[head] && gate_in[head] && ts_dist_next[head]
                      && (head_ts_live == 4'd0 || ts_rate_next[head])
                      && (head_dct_live == 4'd0 || (dct_dist_next[head] && dct_rate_next[head]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_ready <= 1'b0;
    end else begin
      copy_valid <= !issue && !(gate_valid && gate_seq == head);
      copy_ready <= !issue && head_ready;
    end
  end

  // Candidate fields are in well before the costs, so they are copied every cycle
  always_ff @(posedge clk) begin
    copy_pred <= entry_pred[head];
    copy_region <= entry_region[head];
    copy_size <= entry_size[head];
    copy_dir <= entry_dir[head];
    copy_frame <= entry_frame[head];
    copy_cfg <= entry_cfg[head];
    copy_both <= (head_ts_live & head_dct_live) != 4'd0;
  end

  for (genvar t = 0; t < 4; t++) begin : g_copy
    logic        head_update;
    logic        update_dct;
    logic [30:0] update_ts_cost;
    logic [30:0] update_dct_cost;
    logic        entry_dct;

    assign head_update = update_write[t][{1'b0, head}] || update_write[t][{1'b1, head}];
    assign update_dct = head_dct_live[t] && (!head_ts_live[t] || update_lower[t]);
    assign update_ts_cost = update_select[t] ? update_other[t] : update_cost[t];
    assign update_dct_cost = update_select[t] ? update_cost[t] : update_other[t];
    assign entry_dct = head_dct_live[t] && (!head_ts_live[t] || entry_dct_lower[head][t]);

    always_ff @(posedge clk) begin
      if (head_update) begin
        copy_dct[t] <= update_dct;
        copy_ts_cost[t] <= head_ts_live[t] ? update_ts_cost : 31'd0;
        copy_dct_cost[t] <= update_dct_cost;
      end else if (!copy_valid) begin
        copy_dct[t] <= entry_dct;
        copy_ts_cost[t] <= head_ts_live[t] ? entry_ts_cost[head][t] : 31'd0;
        copy_dct_cost[t] <= entry_dct_cost[head][t];
      end
    end
  end

  // SUM STAGE

  // The issue takes the copy into pair sums, and the record follows a cycle
  // later.
  logic [1:0]  hold;
  logic [30:0] chosen_cost [4];
  logic        sum_valid;
  logic        sum_cu_end;
  logic [31:0] sum_low;    // TBs 0 and 1
  logic [31:0] sum_high;   // TBs 2 and 3
  logic [1:0]  sum_pred;
  logic [1:0]  sum_region;
  logic        sum_size;
  logic        sum_dir;
  logic        sum_frame;
  logic        sum_cfg;
  logic        sum_both;
  logic [3:0]  sum_dct;

  assign issue = copy_ready && hold == 2'd0;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      chosen_cost[t] = copy_dct[t] ? copy_dct_cost[t] : copy_ts_cost[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      sum_low <= 32'(chosen_cost[0]) + 32'(chosen_cost[1]);
      sum_high <= 32'(chosen_cost[2]) + 32'(chosen_cost[3]);
      sum_cu_end <= copy_pred == 2'd3 && copy_region == 2'd3;
      sum_pred <= copy_pred;
      sum_region <= copy_region;
      sum_size <= copy_size;
      sum_dir <= copy_dir;
      sum_frame <= copy_frame;
      sum_cfg <= copy_cfg;
      sum_both <= copy_both;
      sum_dct <= copy_dct;
    end
  end

  // RECORD STAGE

  // Sum of the prediction so far and the lowest full sum of the CU; four
  // candidate costs fit 33 bits
  logic [32:0] run;
  logic [32:0] best;
  logic [1:0]  best_pred;
  logic        record_take;
  logic [32:0] run_total;

  // The CU state settles over the three cycles after a record, so issues
  // come at most every fourth cycle.
  logic [31:0] candidate_cost;
  logic        lower;
  logic        take;
  logic [1:0]  winner;
  logic [34:0] threshold;  // best - run, signed

  // Every candidate cost fits 31 bits
  assign candidate_cost = sum_low + sum_high;
  assign lower = $signed(35'(sum_low) + 35'(sum_high) - threshold) < 35'sd0;
  assign take = sum_pred == 2'd0 || lower;
  assign winner = take ? sum_pred : best_pred;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      hold <= 2'd0;
      rec_valid <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      if (issue) begin
        head <= head + 2'd1;
      end
      hold <= issue ? 2'd3 : hold - 2'(hold != 2'd0);
      rec_valid <= sum_valid;
      win_valid <= sum_valid && sum_cu_end;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      rec_data[31:0] <= candidate_cost;
      rec_data[35:32] <= sum_dct;
      rec_data[36] <= sum_size;
      rec_data[38:37] <= sum_region;
      rec_data[40:39] <= sum_pred;
      rec_data[41] <= sum_cu_end;
      rec_data[43:42] <= sum_cu_end ? winner : 2'd0;
      rec_data[44] <= sum_frame;
      rec_data[45] <= sum_cfg;
      rec_data[46] <= sum_both;
      rec_data[47] <= sum_dir;
      win_pred <= winner;
      record_take <= take;
    end
  end

  // CU SUMS

  // The prediction sum is taken in the cycle after the record, the best sum
  // in the next and the threshold for the next region 3 in the one after.
  logic record_end;

  assign run_total = (rec_data[38:37] == 2'd0 ? 33'd0 : run) + 33'(rec_data[30:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_end <= 1'b0;
    end else begin
      record_end <= rec_valid && rec_data[38:37] == 2'd3 && record_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      run <= run_total;
    end
    if (record_end) begin
      best <= run;
      best_pred <= rec_data[40:39];
    end
    threshold <= {2'b00, best} - {2'b00, run};
  end

endmodule
