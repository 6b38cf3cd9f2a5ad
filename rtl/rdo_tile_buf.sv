// Tile buffer holding every candidate's residuals until its CU winner drains east.
module rdo_tile_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [43:0] beat_residual,
  input  logic [3:0]  beat_index,
  input  logic [1:0]  beat_pred,
  input  logic [1:0]  beat_region,
  input  logic        beat_cu_first,
  input  logic        beat_cu_single,
  input  logic        inject_armed,
  input  logic        win_valid,
  input  logic [1:0]  win_pred,
  input  logic        res_ready,
  output logic        set_ready,
  output logic        inject_taken,
  output logic        res_valid,
  output logic [51:0] res_data
);

  // SET STATE
  logic       fill_set;    // set that the next CU fills
  logic       fill_cu;     // slot of the next CU in that set
  logic       write_set;   // set of the CU being written
  logic       write_cu;    // slot of the CU being written
  logic [1:0] set_closed;
  logic [1:0] set_single;  // the set holds one CU
  logic [1:0] set_done;    // every CU of the set has its winner
  logic       win_set;
  logic       win_cu;
  logic [1:0] winner [4];  // prediction of set s, slot c at entry 2*s+c
  logic       drain_set;
  logic       drain_cu;
  logic [4:0] drain_word;  // {region, row}
  logic       cu_start;
  logic       set_closing;
  logic       win_last;
  logic       reading;
  logic       drain_last_cu;
  logic       read_issue;
  logic       drain_finish;

  assign cu_start = beat_valid & beat_cu_first;
  assign set_closing = fill_cu | beat_cu_single;
  assign set_ready = ~set_closed[fill_set];
  assign win_last = win_cu | set_single[win_set];
  assign reading = set_done[drain_set];
  assign drain_last_cu = drain_cu | set_single[drain_set];
  assign drain_finish = read_issue & drain_last_cu & (drain_word == 5'd31);

  // Fill order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_set <= 1'b0;
      fill_cu <= 1'b0;
    end else if (cu_start) begin
      fill_set <= fill_set ^ set_closing;
      fill_cu <= ~set_closing;
    end
  end

  always_ff @(posedge clk) begin
    if (cu_start) begin
      write_set <= fill_set;
      write_cu <= fill_cu;
    end
  end

  // Winners arrive in CU order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_set <= 1'b0;
      win_cu <= 1'b0;
    end else if (win_valid) begin
      win_set <= win_set ^ win_last;
      win_cu <= ~win_last;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      winner[{win_set, win_cu}] <= win_pred;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_closed[s] <= 1'b0;
        set_single[s] <= 1'b0;
        set_done[s] <= 1'b0;
      end else begin
        if (cu_start & (fill_set == s) & set_closing) begin
          set_closed[s] <= 1'b1;
        end else if (drain_finish & (drain_set == s)) begin
          set_closed[s] <= 1'b0;
        end
        if (cu_start & (fill_set == s) & ~fill_cu) begin
          set_single[s] <= beat_cu_single;
        end
        if (win_valid & (win_set == s) & win_last) begin
          set_done[s] <= 1'b1;
        end else if (drain_finish & (drain_set == s)) begin
          set_done[s] <= 1'b0;
        end
      end
    end
  end

  // FILL
  logic        even_beat;
  logic        odd_beat;
  logic [3:0]  beat_parity;
  logic [31:0] beat_low;
  logic [15:0] beat_high;
  logic [63:0] write_low;
  logic [31:0] write_high;
  logic [7:0]  write_addr;
  logic        write_strobe;
  logic        strobe_set;

  assign even_beat = beat_valid & ~beat_index[0];
  assign odd_beat = beat_valid & beat_index[0];

  // Even parity, all four bits inverted while an injection is armed
  for (genvar i = 0; i < 4; i++) begin : g_beat_word
    assign beat_parity[i] = ^beat_residual[11 * i +: 11] ^ inject_armed;
    assign beat_low[8 * i +: 8] = beat_residual[11 * i +: 8];
    assign beat_high[4 * i +: 4] = {beat_parity[i], beat_residual[11 * i + 8 +: 3]};
  end

  // The armed bit cannot change between the two beats of a word, since configuration waits for an empty pipeline
  assign inject_taken = odd_beat & inject_armed;

  always_ff @(posedge clk) begin
    if (even_beat) begin
      write_low[31:0] <= beat_low;
      write_high[15:0] <= beat_high;
    end
    if (odd_beat) begin
      write_low[63:32] <= beat_low;
      write_high[31:16] <= beat_high;
      write_addr <= {write_cu, beat_pred, beat_region, beat_index[3:1]};
      strobe_set <= write_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= odd_beat;
    end
  end

  // DRAIN READS
  logic [1:0] buffer_count;  // words in the output queue, 0 to 2
  logic       read_pending;  // word read in the previous cycle
  logic [7:0] read_addr;
  logic [1:0] read_winner;

  // At most two words queued or in the SRAM, which keeps one beat per cycle with two beats per word
  assign read_issue = reading & (buffer_count + {1'b0, read_pending} <= 2'd1);
  assign read_winner = winner[{drain_set, drain_cu}];
  assign read_addr = {drain_cu, read_winner, drain_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_set <= 1'b0;
      drain_cu <= 1'b0;
      drain_word <= 5'd0;
      read_pending <= 1'b0;
    end else begin
      if (read_issue) begin
        drain_word <= drain_word + 5'd1;
      end
      if (read_issue & (drain_word == 5'd31)) begin
        drain_cu <= ~drain_last_cu;
      end
      if (drain_finish) begin
        drain_set <= ~drain_set;
      end
      read_pending <= read_issue;
    end
  end

  // SRAMS
  logic [1:0]  sram_write;
  logic [1:0]  sram_enable;
  logic [7:0]  sram_addr [2];
  logic [63:0] read_low [2];
  logic [31:0] read_high [2];

  for (genvar s = 0; s < 2; s++) begin : g_sram_control
    assign sram_write[s] = write_strobe & (strobe_set == s);
    assign sram_enable[s] = sram_write[s] | (read_issue & (drain_set == s));
    assign sram_addr[s] = sram_write[s] ? write_addr : read_addr;
  end

  rdo_sram_256x64 u_set0_low (
    .clk   (clk),
    .ce    (sram_enable[0]),
    .we    (sram_write[0]),
    .addr  (sram_addr[0]),
    .wdata (write_low),
    .rdata (read_low[0])
  );

  rdo_sram_256x32 u_set0_high (
    .clk   (clk),
    .ce    (sram_enable[0]),
    .we    (sram_write[0]),
    .addr  (sram_addr[0]),
    .wdata (write_high),
    .rdata (read_high[0])
  );

  rdo_sram_256x64 u_set1_low (
    .clk   (clk),
    .ce    (sram_enable[1]),
    .we    (sram_write[1]),
    .addr  (sram_addr[1]),
    .wdata (write_low),
    .rdata (read_low[1])
  );

  rdo_sram_256x32 u_set1_high (
    .clk   (clk),
    .ce    (sram_enable[1]),
    .we    (sram_write[1]),
    .addr  (sram_addr[1]),
    .wdata (write_high),
    .rdata (read_high[1])
  );

  // DRAIN CLOCK GATE
  logic drain_clk;

  rdo_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (reading | read_pending | (buffer_count != 2'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // READ TAGS
  logic       read_set;
  logic       read_first;
  logic       read_last;
  logic [1:0] read_pred;

  always_ff @(posedge drain_clk) begin
    if (read_issue) begin
      read_set <= drain_set;
      read_first <= drain_word == 5'd0;
      read_last <= drain_word == 5'd31;
      read_pred <= read_winner;
    end
  end

  // OUTPUT QUEUE
  logic [63:0] queue_low [2];
  logic [31:0] queue_high [2];
  logic [1:0]  queue_first;
  logic [1:0]  queue_last;
  logic [1:0]  queue_pred [2];
  logic        queue_write;   // entry that the next word fills
  logic        queue_read;    // entry that the next beat comes from
  logic        out_half;      // 1 for columns 4 to 7 of the head word
  logic        res_load;
  logic        beat_out;
  logic        queue_pop;

  assign res_load = ~res_valid | res_ready;
  assign beat_out = res_load & (buffer_count != 2'd0);
  assign queue_pop = beat_out & out_half;

  always_ff @(posedge drain_clk) begin
    if (read_pending) begin
      queue_low[queue_write] <= read_low[read_set];
      queue_high[queue_write] <= read_high[read_set];
      queue_first[queue_write] <= read_first;
      queue_last[queue_write] <= read_last;
      queue_pred[queue_write] <= read_pred;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      out_half <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (read_pending) begin
        queue_write <= ~queue_write;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
      if (beat_out) begin
        out_half <= ~out_half;
      end
      if (read_pending & ~queue_pop) begin
        buffer_count <= buffer_count + 2'd1;
      end else if (~read_pending & queue_pop) begin
        buffer_count <= buffer_count - 2'd1;
      end
    end
  end

  // RESIDUAL BEATS
  logic [31:0] half_low;
  logic [15:0] half_high;
  logic [43:0] out_residual;
  logic [3:0]  out_error;

  assign half_low = out_half ? queue_low[queue_read][63:32] : queue_low[queue_read][31:0];
  assign half_high = out_half ? queue_high[queue_read][31:16] : queue_high[queue_read][15:0];

  for (genvar i = 0; i < 4; i++) begin : g_parity_check
    assign out_residual[11 * i +: 11] = {half_high[4 * i +: 3], half_low[8 * i +: 8]};
    assign out_error[i] = ^{half_high[4 * i +: 4], half_low[8 * i +: 8]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (res_load) begin
      res_valid <= buffer_count != 2'd0;
    end
  end

  always_ff @(posedge drain_clk) begin
    if (beat_out) begin
      res_data <= {queue_last[queue_read] & out_half, queue_first[queue_read] & ~out_half,
                   queue_pred[queue_read], out_error, out_residual};
    end
  end

endmodule
