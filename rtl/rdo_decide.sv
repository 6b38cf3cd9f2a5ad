// Cost per transform block, TS or DCT choice, decision record and CU winner.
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

  // ENTRIES, ONE PER SEQUENCE NUMBER

  logic [3:0]  info_ok;
  logic [3:0]  gate_ok;
  logic [3:0]  ts_dist_ok;
  logic [3:0]  dct_dist_ok;
  logic [3:0]  ts_rate_ok;
  logic [3:0]  dct_rate_ok;

  logic [1:0]  entry_pred [4];
  logic [1:0]  entry_region [4];
  logic        entry_size [4];
  logic        entry_dir [4];
  logic        entry_frame [4];
  logic        entry_cfg [4];
  logic [3:0]  entry_ts_live [4];
  logic [3:0]  entry_dct_live [4];
  logic [29:0] entry_ts_dist [4][4];
  logic [29:0] entry_dct_dist [4][4];
  logic [29:0] entry_ts_product [4][4];   // lambda * R
  logic [29:0] entry_dct_product [4][4];

  logic       info_now;
  logic [1:0] head;
  logic       head_ready;
  logic       retire;

  assign info_now = beat_valid && beat_index == 4'd15;

  // Rate terms: the multiply sits between the estimator's output flops and the entry.
  always_ff @(posedge clk) begin
    if (rate_valid) begin
      for (int tb = 0; tb < 4; tb++) begin
        if (rate_path) begin
          entry_dct_product[rate_seq][tb] <= lambda * rate_tb[14 * tb +: 14];
        end else begin
          entry_ts_product[rate_seq][tb] <= lambda * rate_tb[14 * tb +: 14];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (info_now) begin
      entry_pred[beat_seq] <= beat_pred;
      entry_region[beat_seq] <= beat_region;
      entry_size[beat_seq] <= beat_size;
      entry_dir[beat_seq] <= beat_dir;
      entry_frame[beat_seq] <= beat_frame_flag;
      entry_cfg[beat_seq] <= beat_cfg_flag;
    end
    if (gate_valid) begin
      entry_ts_live[gate_seq] <= gate_ts_live;
      entry_dct_live[gate_seq] <= gate_dct_live;
    end
    if (ts_dist_valid) begin
      for (int tb = 0; tb < 4; tb++) begin
        entry_ts_dist[ts_dist_seq][tb] <= ts_dist[30 * tb +: 30];
      end
    end
    if (dct_dist_valid) begin
      for (int tb = 0; tb < 4; tb++) begin
        entry_dct_dist[dct_dist_seq][tb] <= dct_dist[30 * tb +: 30];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_ok <= 4'd0;
      gate_ok <= 4'd0;
      ts_dist_ok <= 4'd0;
      dct_dist_ok <= 4'd0;
      ts_rate_ok <= 4'd0;
      dct_rate_ok <= 4'd0;
    end else begin
      for (int seq = 0; seq < 4; seq++) begin
        if (retire && head == seq[1:0]) begin
          info_ok[seq] <= 1'b0;
          gate_ok[seq] <= 1'b0;
          ts_dist_ok[seq] <= 1'b0;
          dct_dist_ok[seq] <= 1'b0;
          ts_rate_ok[seq] <= 1'b0;
          dct_rate_ok[seq] <= 1'b0;
        end else begin
          if (info_now && beat_seq == seq[1:0]) begin
            info_ok[seq] <= 1'b1;
          end
          if (gate_valid && gate_seq == seq[1:0]) begin
            gate_ok[seq] <= 1'b1;
          end
          if (ts_dist_valid && ts_dist_seq == seq[1:0]) begin
            ts_dist_ok[seq] <= 1'b1;
          end
          if (dct_dist_valid && dct_dist_seq == seq[1:0]) begin
            dct_dist_ok[seq] <= 1'b1;
          end
          if (rate_valid && !rate_path && rate_seq == seq[1:0]) begin
            ts_rate_ok[seq] <= 1'b1;
          end
          if (rate_valid && rate_path && rate_seq == seq[1:0]) begin
            dct_rate_ok[seq] <= 1'b1;
          end
        end
      end
    end
  end

  // HEAD OF LINE
  // Records leave in candidate order, so only the oldest entry is judged.

  logic ts_needed;
  logic dct_needed;

  assign ts_needed = entry_ts_live[head] != 4'd0;
  assign dct_needed = entry_dct_live[head] != 4'd0;
  assign head_ready = info_ok[head] && gate_ok[head] && (!ts_needed || (ts_dist_ok[head] && ts_rate_ok[head])) && (!dct_needed || (dct_dist_ok[head] && dct_rate_ok[head]));
  assign retire = head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
    end else if (retire) begin
      head <= head + 2'd1;
    end
  end

  // COST AND CHOICE PER TB
  // round(lambda * R, 4) is the product shifted right by 4 with bit 3 as the carry in.

  logic [30:0] ts_cost [4];
  logic [30:0] dct_cost [4];
  logic [3:0]  choose_dct;

  always_comb begin
    for (int tb = 0; tb < 4; tb++) begin
      ts_cost[tb] = 31'(entry_ts_dist[head][tb]) + 31'(entry_ts_product[head][tb][29:4]) + 31'(entry_ts_product[head][tb][3]);
      dct_cost[tb] = 31'(entry_dct_dist[head][tb]) + 31'(entry_dct_product[head][tb][29:4]) + 31'(entry_dct_product[head][tb][3]);
      choose_dct[tb] = entry_dct_live[head][tb] && (!entry_ts_live[head][tb] || dct_cost[tb] < ts_cost[tb]);
    end
  end

  logic        chosen_valid;
  logic [30:0] chosen_cost [4];
  logic [3:0]  chosen_mode;
  logic        chosen_both;
  logic [1:0]  chosen_pred;
  logic [1:0]  chosen_region;
  logic        chosen_size;
  logic        chosen_dir;
  logic        chosen_frame;
  logic        chosen_cfg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      for (int tb = 0; tb < 4; tb++) begin
        if (choose_dct[tb]) begin
          chosen_cost[tb] <= dct_cost[tb];
        end else if (entry_ts_live[head][tb]) begin
          chosen_cost[tb] <= ts_cost[tb];
        end else begin
          chosen_cost[tb] <= 31'd0;
        end
      end
      chosen_mode <= choose_dct;
      chosen_both <= (entry_ts_live[head] & entry_dct_live[head]) != 4'd0;
      chosen_pred <= entry_pred[head];
      chosen_region <= entry_region[head];
      chosen_size <= entry_size[head];
      chosen_dir <= entry_dir[head] && entry_pred[head] == 2'd3;
      chosen_frame <= entry_frame[head];
      chosen_cfg <= entry_cfg[head];
    end
  end

  // CANDIDATE COST AND CU WINNER
  // The best of predictions 0 to 2 is settled before the last prediction
  // starts, so the last record needs one add and one compare.

  logic [31:0] candidate_cost;
  logic [33:0] prediction_sum;
  logic [33:0] partial_sum;
  logic [33:0] best_sum;
  logic [1:0]  best_pred;
  logic        cu_end;
  logic        prediction_end;
  logic        take_best;

  assign candidate_cost = 32'(chosen_cost[0]) + 32'(chosen_cost[1]) + 32'(chosen_cost[2]) + 32'(chosen_cost[3]);
  assign prediction_sum = (chosen_region == 2'd0 ? 34'd0 : partial_sum) + 34'(candidate_cost);
  assign prediction_end = chosen_region == 2'd3;
  assign cu_end = prediction_end && chosen_pred == 2'd3;
  assign take_best = chosen_pred == 2'd0 || prediction_sum < best_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_sum <= 34'd0;
      best_sum <= 34'd0;
      best_pred <= 2'd0;
    end else if (chosen_valid) begin
      partial_sum <= prediction_sum;
      if (prediction_end && take_best) begin
        best_sum <= prediction_sum;
        best_pred <= chosen_pred;
      end
    end
  end

  // RECORD

  logic [1:0] winner;

  assign winner = take_best ? chosen_pred : best_pred;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      rec_valid <= chosen_valid;
      win_valid <= chosen_valid && cu_end;
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      rec_data[31:0] <= candidate_cost;
      rec_data[35:32] <= chosen_mode;
      rec_data[36] <= chosen_size;
      rec_data[38:37] <= chosen_region;
      rec_data[40:39] <= chosen_pred;
      rec_data[41] <= cu_end;
      rec_data[43:42] <= cu_end ? winner : 2'd0;
      rec_data[44] <= chosen_frame;
      rec_data[45] <= chosen_cfg;
      rec_data[46] <= chosen_both;
      rec_data[47] <= chosen_dir;
      win_pred <= winner;
    end
  end

endmodule
