// Input link skid buffer, framing, admission and configuration packets.
module rdo_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rst_n,
  input  logic        in_valid,
  input  logic [95:0] in_data,
  output logic        in_ready,
  input  logic        ts_slot_free,
  input  logic [1:0]  transpose_free,
  input  logic        set_ready,
  input  logic        rec_valid,
  output logic        beat_valid,
  output logic [43:0] beat_residual,
  output logic [39:0] beat_source,
  output logic [3:0]  beat_index,
  output logic [1:0]  beat_pred,
  output logic [1:0]  beat_region,
  output logic        beat_size,
  output logic        beat_dir,
  output logic [1:0]  beat_seq,
  output logic        beat_cu_first,
  output logic        beat_cu_single,
  output logic        beat_frame_flag,
  output logic        beat_cfg_flag,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [63:0] cfg_data
);

  // SKID BUFFER
  logic        head_valid;
  logic [95:0] head_data;
  logic        skid_valid;
  logic [95:0] skid_data;
  logic        skid_valid_next;
  logic        head_pop;
  logic        head_hold;
  logic        accept;

  assign accept = in_valid & in_ready;
  assign head_hold = head_valid & ~head_pop;
  assign skid_valid_next = head_hold & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_hold | skid_valid | accept;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_hold) begin
      head_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // Reset one stage earlier than the core, so that no beat is taken by logic in reset
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~skid_valid_next;
    end
  end

  // HEAD BEAT DECODE
  logic       head_config;
  logic       head_start;
  logic [7:0] head_position;  // {prediction, region, beat index}

  assign head_config = head_data[95];
  assign head_start = head_data[94];
  assign head_position = head_data[91:84];

  // FRAMING AND ADMISSION
  logic [7:0] position;  // expected {prediction, region, beat index}
  logic       hunting;
  logic       packet_open;
  logic [1:0] seq;
  logic [2:0] inflight;  // candidates admitted without a record, 0 to 4
  logic       frame_sticky;
  logic       cfg_sticky;
  logic       at_boundary;
  logic       first_beat;
  logic       last_beat;
  logic       admit;
  logic       data_beat;
  logic       data_drop;
  logic       data_take;
  logic       frame_event;
  logic       cfg_beat;
  logic       cfg_start;
  logic       cfg_apply;
  logic       cfg_drop;
  logic       candidate_start;
  logic       candidate_end;

  assign at_boundary = position == 8'd0;
  assign first_beat = position[3:0] == 4'd0;
  assign last_beat = position[3:0] == 4'd15;
  assign admit = ts_slot_free & transpose_free[seq[0]] & ~inflight[2] & (~at_boundary | set_ready);

  // Hunting implies a CU boundary, so a mismatch there is a beat to drop
  assign data_beat = head_valid & ~head_config;
  assign data_drop = data_beat & hunting & (head_position != 8'd0);
  assign data_take = data_beat & ~data_drop & (~first_beat | admit);
  assign frame_event = data_drop | (data_take & (head_position != position));

  assign cfg_beat = head_valid & head_config;
  assign cfg_start = head_start & at_boundary;
  assign cfg_apply = cfg_beat & (cfg_start ? (inflight == 3'd0) : packet_open);
  assign cfg_drop = cfg_beat & ~cfg_start & ~packet_open;

  assign head_pop = data_take | data_drop | cfg_apply | cfg_drop;
  assign candidate_start = data_take & first_beat;
  assign candidate_end = data_take & last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 8'd0;
      hunting <= 1'b1;
      packet_open <= 1'b0;
      seq <= 2'd0;
      frame_sticky <= 1'b0;
      cfg_sticky <= 1'b0;
    end else begin
      if (data_take) begin
        position <= position + 8'd1;
        hunting <= 1'b0;
      end
      if (head_pop) begin
        packet_open <= cfg_apply;
      end
      if (candidate_end) begin
        seq <= seq + 2'd1;
      end
      frame_sticky <= ~candidate_end & (frame_sticky | frame_event);
      cfg_sticky <= ~candidate_end & (cfg_sticky | cfg_drop);
    end
  end

  // CANDIDATES IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 3'd0;
    end else if (candidate_start & ~rec_valid) begin
      inflight <= inflight + 3'd1;
    end else if (~candidate_start & rec_valid) begin
      inflight <= inflight - 3'd1;
    end
  end

  // BEAT STREAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= data_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_config) begin
      beat_residual <= head_data[43:0];
      beat_source <= head_data[83:44];
      beat_cu_single <= head_data[94];
    end
    beat_index <= position[3:0];
    beat_region <= position[5:4];
    beat_pred <= position[7:6];
    beat_seq <= seq;
    beat_cu_first <= at_boundary;
    beat_frame_flag <= frame_sticky | frame_event;
    beat_cfg_flag <= cfg_sticky;
  end

  // Size and direction are read on beat 0 and held over the candidate
  always_ff @(posedge clk) begin
    if (candidate_start) begin
      beat_size <= head_data[92];
      beat_dir <= head_data[93] & (position[7:6] == 2'd3);
    end
  end

  // CONFIGURATION WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= cfg_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (head_config) begin
      cfg_addr <= head_data[91:84];
      cfg_data <= head_data[63:0];
    end
  end

endmodule
