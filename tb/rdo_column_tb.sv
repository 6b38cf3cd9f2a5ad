module rdo_column_tb;
  import rdo_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PLANES = 3;
  localparam int WATCHDOG_LIMIT = 4000;

  // PORTS

  logic          clk;
  logic          rst_n;
  logic          scan_en;
  logic [23:0]   scan_in;
  logic [23:0]   scan_out;
  logic [2:0]    in_valid;
  logic [287:0]  in_data;
  logic [2:0]    in_ready;
  logic [2:0]    rec_valid;
  logic [143:0]  rec_data;
  logic [2:0]    res_valid;
  logic [155:0]  res_data;
  logic [2:0]    res_ready;
  logic [255:0]  pt_in_data;
  logic [7:0]    pt_in_side;
  logic [255:0]  pt_out_data;
  logic [7:0]    pt_out_side;

  rdo_column dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .pt_in_data  (pt_in_data),
    .pt_in_side  (pt_in_side),
    .pt_out_data (pt_out_data),
    .pt_out_side (pt_out_side)
  );

  // RUN STATE

  string        test_name;
  int           seed;
  real          period_ns;
  bit           failed;
  longint       cycle;                  // index of the coming rising edge
  logic [7:0]   reset_history;          // bit i: rst_n sampled low at edge cycle - 1 - i
  longint       reset_fall_edge;
  longint       reset_rise_edge;
  real          reset_fraction;
  logic [263:0] pass_through_driven [3];  // index 0 is the most recent
  int           quiet_cycles;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL at edge %0d (%0t): %s", cycle, $realtime, message);
      $finish;
    end
  endfunction

  // PLANE LINK

  // One plane's traffic source, residual receiver and stream model.
  class plane_link;
    int               plane;
    longint unsigned  random_state;
    logic [96:0]      items [$];          // bit 96 marks an idle cycle
    bit               offering;
    logic [95:0]      offer;
    int               ready_percent;
    rdo_stream_model  model;
    longint           records_seen;
    longint           residuals_seen;

    function new(int plane_index, int seed_value);
      plane = plane_index;
      random_state = 64'h2545_f491_4f6c_dd1d ^ (longint'(seed_value * 3 + plane_index) * 64'h0000_0100_0000_01b3);
      offering = 0;
      offer = '0;
      ready_percent = 100;
      model = new();
      records_seen = 0;
      residuals_seen = 0;
    endfunction

    function longint unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(next_random() % longint'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // Palette, ramp or ramp with a step, with residuals to match.
    function void make_cu(output candidate_t cu [16]);
      int samples [4][64];
      int kinds [4];
      for (int r = 0; r < 4; r++) begin
        int base;
        int slope_x;
        int slope_y;
        int second;
        kinds[r] = random_range(0, 2);
        base = random_range(100, 700);
        slope_x = random_range(-6, 6);
        slope_y = random_range(-6, 6);
        second = base + random_range(60, 300);
        for (int y = 0; y < 8; y++) begin
          for (int x = 0; x < 8; x++) begin
            case (kinds[r])
              0: samples[r][8 * y + x] = x + y > random_range(4, 9) ? second : base;
              1: samples[r][8 * y + x] = base + slope_x * x + slope_y * y + random_range(-2, 2);
              default: samples[r][8 * y + x] = (x > 2 && x < 6 && y > 2 && y < 6) ? second
                                              : base + slope_x * x + slope_y * y + random_range(-2, 2);
            endcase
          end
        end
      end
      for (int k = 0; k < 16; k++) begin
        cu[k].prediction = k / 4;
        cu[k].size8 = chance(50);
        cu[k].vertical = chance(50);
        cu[k].sample = samples[k % 4];
        for (int i = 0; i < 64; i++)
          cu[k].residual[i] = kinds[k % 4] == 0 ? (chance(80) ? 0 : random_range(-20, 20)) : random_range(-60, 60);
      end
    endfunction

    function void send_cu(bit last_cu);
      candidate_t cu [16];
      make_cu(cu);
      if (chance(25)) begin
        config_t configuration;
        configuration = reset_config();
        configuration.lambda = random_range(5, 80);
        configuration.quant_ts = make_quant(random_range(512, 2048), 12, random_range(32, 96), 4);
        items.push_back({1'b0, config_beat(8'h00, register_value(configuration, 8'h00), 1'b1)});
        items.push_back({1'b0, config_beat(8'h03, register_value(configuration, 8'h03), 1'b0)});
      end
      for (int k = 0; k < 16; k++) begin
        if (chance(10))
          items.push_back({1'b1, 96'b0});
        for (int beat = 0; beat < 16; beat++)
          items.push_back({1'b0, data_beat(cu[k], k % 4, beat, k == 0 && beat == 0 && last_cu)});
      end
    endfunction

    function bit idle();
      return items.size() == 0 && !offering && model.records.size() == 0 && model.residuals.size() == 0;
    endfunction

    function void send_idle(int cycles);
      repeat (cycles)
        items.push_back({1'b1, 96'b0});
    endfunction

    // Registers 0x00 to 0x04 and the 32 table words, start bit on the first
    function void send_config_load(config_t configuration);
      for (int a = 0; a <= 4; a++)
        items.push_back({1'b0, config_beat(8'(a), register_value(configuration, 8'(a)), a == 0)});
      for (int a = 8'h80; a <= 8'h9f; a++)
        items.push_back({1'b0, config_beat(8'(a), register_value(configuration, 8'(a)), 1'b0)});
    endfunction

    // Candidates with a gap of idle cycles after each, and stalls between beats
    function void send_candidates(candidate_t cu [16], bit last_cu, int gap_low, int gap_high,
                                  int stall_percent = 0, int stall_cycles = 1);
      for (int k = 0; k < 16; k++) begin
        for (int beat = 0; beat < 16; beat++) begin
          if (beat > 0 && chance(stall_percent))
            send_idle(random_range(1, stall_cycles));
          items.push_back({1'b0, data_beat(cu[k], k % 4, beat, k == 0 && beat == 0 && last_cu)});
        end
        send_idle(random_range(gap_low, gap_high));
      end
    endfunction

    // Scale near 2 ** (shift + ratio) and dequantization near its inverse
    function quant_t random_quant(int shift_low, int shift_high, int ratio);
      int shift;
      int dequant_shift;
      int scale;
      int dequant_scale;
      shift = random_range(shift_low, shift_high);
      dequant_shift = random_range(2, 5);
      scale = ((1 << (shift + ratio)) * random_range(70, 130)) / 100;
      dequant_scale = ((1 << (dequant_shift - ratio)) * random_range(70, 130)) / 100;
      scale = scale < 1 ? 1 : (scale > 4095 ? 4095 : scale);
      dequant_scale = dequant_scale < 1 ? 1 : (dequant_scale > 4095 ? 4095 : dequant_scale);
      return make_quant(scale, shift, dequant_scale, dequant_shift);
    endfunction

    function config_t random_config(int ts_shift_low, int ts_shift_high);
      config_t configuration;
      configuration = reset_config();
      configuration.lambda = random_range(0, 160);
      configuration.quant_ts = random_quant(ts_shift_low, ts_shift_high, -2);
      configuration.quant_dct4 = random_quant(9, 13, -5);
      configuration.quant_dct8 = random_quant(9, 13, -4);
      configuration.distinct_threshold = random_range(2, 7);
      configuration.step_threshold = random_range(8, 60);
      configuration.edge_threshold = random_range(1, 5);
      configuration.gradient_threshold4 = random_range(100, 1200);
      configuration.gradient_threshold8 = random_range(500, 6000);
      for (int p = 0; p < 2; p++)
        for (int c = 0; c < 8; c++)
          for (int n = 0; n < 16; n++)
            if (chance(30))
              configuration.bit_cost[p][c][n] = random_range(0, 255);
      return configuration;
    endfunction

    // Each 4x4 TB on its own gate: two-level palette for TS alone, gentle
    // ramp for DCT alone, ramp with a spike for both; some 8x8 candidates
    function void make_gate_cu(output candidate_t cu [16]);
      int samples [4][64];
      for (int r = 0; r < 4; r++) begin
        for (int q = 0; q < 4; q++) begin
          int gate;
          int base;
          int second;
          int slope_x;
          int slope_y;
          int spike;
          gate = random_range(0, 2);
          base = random_range(100, 800);
          second = base + random_range(40, 200);
          slope_x = random_range(2, 5) * (chance(50) ? 1 : -1);
          slope_y = random_range(1, 5) * (chance(50) ? 1 : -1);
          spike = random_range(0, 15);
          for (int y = 0; y < 4; y++) begin
            for (int x = 0; x < 4; x++) begin
              int value;
              case (gate)
                0: value = x + y > random_range(1, 4) ? second : base;
                1: value = base + slope_x * x + slope_y * y + random_range(-1, 1);
                default: value = base + slope_x * x + slope_y * y + (4 * y + x == spike ? random_range(60, 200) : 0);
              endcase
              samples[r][8 * (4 * (q / 2) + y) + 4 * (q % 2) + x] = value;
            end
          end
        end
      end
      for (int k = 0; k < 16; k++) begin
        cu[k].prediction = k / 4;
        cu[k].size8 = chance(20);
        cu[k].vertical = chance(50);
        cu[k].sample = samples[k % 4];
        for (int i = 0; i < 64; i++)
          cu[k].residual[i] = random_range(-60, 60);
      end
    endfunction

    // 4x4 candidates whose TBs hold one step of exactly step + 1 per row or
    // per column, from an odd sample down to the next. The step count sits
    // on the edge threshold, so one lost edge drops the TS path.
    function void make_edge_cu(output candidate_t cu [16], input int step);
      int samples [4][64];
      for (int r = 0; r < 4; r++) begin
        for (int q = 0; q < 4; q++) begin
          int high;
          int levels [4];
          high = 2 * random_range(60, 400) + 1;
          levels = '{high - 1, high, high - step - 1, high - step};
          for (int y = 0; y < 4; y++)
            for (int x = 0; x < 4; x++)
              samples[r][8 * (4 * (q / 2) + y) + 4 * (q % 2) + x] = (q + r) % 2 == 0 ? levels[x] : levels[y];
        end
      end
      for (int k = 0; k < 16; k++) begin
        cu[k].prediction = k / 4;
        cu[k].size8 = 0;
        cu[k].vertical = chance(50);
        cu[k].sample = samples[k % 4];
        for (int i = 0; i < 64; i++)
          cu[k].residual[i] = random_range(-80, 80);
      end
    endfunction
  endclass

  plane_link links [PLANES];

  // CLOCK

  task automatic run_clock();
    real low_ns;
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(period_ns - low_ns) clk = 1'b0;
    end
  endtask

  always @(posedge clk)
    reset_history <= {reset_history[6:0], !rst_n};

  // CYCLE PROCESS

  // Inputs are driven and outputs sampled at the falling edge, for the next rising edge.
  always @(negedge clk) begin
    logic [2:0]   seen_in_ready;
    logic [2:0]   seen_rec_valid;
    logic [143:0] seen_rec_data;
    logic [2:0]   seen_res_valid;
    logic [155:0] seen_res_data;
    bit           transfer;
    bit           pending;

    cycle++;
    seen_in_ready = in_ready;
    seen_rec_valid = rec_valid;
    seen_rec_data = rec_data;
    seen_res_valid = res_valid;
    seen_res_data = res_data;

    // pass-through, three registers from north to south
    if (cycle >= 3 && {pt_out_side, pt_out_data} !== pass_through_driven[2])
      fail($sformatf("pt_out differs from pt_in of three cycles before: expected %h got %h",
                     pass_through_driven[2], {pt_out_side, pt_out_data}));
    pass_through_driven[2] = pass_through_driven[1];
    pass_through_driven[1] = pass_through_driven[0];
    pass_through_driven[0] = {links[0].next_random(), links[1].next_random(), links[2].next_random(),
                              links[0].next_random(), links[1].next_random()};
    {pt_in_side, pt_in_data} = pass_through_driven[0];

    transfer = 0;
    pending = 0;
    for (int p = 0; p < PLANES; p++) begin
      plane_link link;
      bit        fire_in;
      bit        fire_res;
      link = links[p];

      // drive
      if (!link.offering && link.items.size() > 0 && cycle >= 3) begin
        logic [96:0] item;
        item = link.items.pop_front();
        if (!item[96]) begin
          link.offering = 1;
          link.offer = item[95:0];
        end
      end
      in_valid[p] = link.offering;
      in_data[96 * p +: 96] = link.offer;
      res_ready[p] = link.chance(link.ready_percent);
      fire_in = link.offering && seen_in_ready[p];
      fire_res = seen_res_valid[p] && res_ready[p];

      // reset edges
      if (cycle >= 3 && reset_history[2] && seen_in_ready[p])
        fail($sformatf("plane %0d in_ready high more than two edges after rst_n was sampled low", p));
      if (cycle >= 4 && reset_history[3] && (seen_rec_valid[p] || seen_res_valid[p]))
        fail($sformatf("plane %0d rec_valid or res_valid high while the logic is in reset", p));

      if (cycle >= 4) begin
        if (seen_rec_valid[p]) begin
          expected_record_t expected;
          if (link.model.records.size() == 0)
            fail($sformatf("plane %0d record with no candidate outstanding", p));
          else begin
            expected = link.model.records.pop_front();
            if (seen_rec_data[48 * p +: 48] !== expected.data)
              fail($sformatf("plane %0d record of candidate %0d: expected %h got %h", p,
                             expected.candidate_number, expected.data, seen_rec_data[48 * p +: 48]));
            if (expected.cu_end)
              link.model.cu_end_sent[expected.cu_number] = 1;
            link.records_seen++;
          end
        end
        if (fire_in) begin
          void'(link.model.take_beat(link.offer, cycle));
          link.offering = 0;
        end
        if (fire_res) begin
          if (link.model.residuals.size() == 0)
            fail($sformatf("plane %0d residual beat with no winner outstanding", p));
          else if (seen_res_data[52 * p +: 52] !== link.model.residuals[0].data)
            fail($sformatf("plane %0d residual beat %0d of CU %0d: expected %h got %h", p,
                           link.model.residuals[0].beat, link.model.residuals[0].cu_number,
                           link.model.residuals[0].data, seen_res_data[52 * p +: 52]));
          else begin
            link.model.residual_sent();
            link.residuals_seen++;
          end
        end
        transfer |= seen_rec_valid[p] || fire_in || fire_res;
        pending |= !link.idle();
      end
      if (reset_history[2])
        link.model.reset();
    end

    // watchdog
    if (transfer || !pending || reset_history[2])
      quiet_cycles = 0;
    else
      quiet_cycles++;
    if (quiet_cycles > WATCHDOG_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles", quiet_cycles));

    // reset pin
    if (cycle == reset_fall_edge) begin
      fork
        begin
          #(reset_fraction * period_ns) rst_n = 1'b0;
        end
      join_none
    end
    if (cycle == reset_rise_edge) begin
      fork
        begin
          #(reset_fraction * period_ns) rst_n = 1'b1;
        end
      join_none
    end
  end

  bit pass_through_started;
  bit pass_through_checked;

  always @(posedge clk) begin
    pass_through_started <= 1'b1;
    pass_through_checked <= pass_through_started;
  end

  // The check needs three sampled edges of history. The two flags alone
  // enabled it on the third edge, where $past reaches before the first
  // edge, and a netlist started from random register contents failed there.
  property pass_through_three_cycles;
    @(posedge clk) disable iff (!pass_through_checked || cycle < 4)
      {pt_out_side, pt_out_data} == $past({pt_in_side, pt_in_data}, 3);
  endproperty

  assert property (pass_through_three_cycles)
    else fail("pass-through assertion: pt_out is not pt_in of three cycles before");

  // WAITS

  task automatic wait_drained();
    bit busy;
    do begin
      @(negedge clk);
      busy = 0;
      for (int p = 0; p < PLANES; p++)
        if (!links[p].idle())
          busy = 1;
    end while (busy);
  endtask

  task automatic wait_input_below(int beats);
    bit busy;
    do begin
      @(negedge clk);
      busy = 0;
      for (int p = 0; p < PLANES; p++)
        if (links[p].items.size() > beats)
          busy = 1;
    end while (busy);
  endtask

  // TESTS

  task automatic test_workload();
    for (int p = 0; p < PLANES; p++) begin
      links[p].ready_percent = p == 1 ? 40 : 100;
      for (int n = 0; n < 6 + 2 * p; n++)
        links[p].send_cu(n == 5 + 2 * p);
    end
    wait_drained();
  endtask

  // A reset in mid-traffic reaches all three planes; each hunts for its next CU.
  task automatic test_reset();
    for (int p = 0; p < PLANES; p++) begin
      links[p].ready_percent = 30 + 30 * p;
      for (int n = 0; n < 5; n++)
        links[p].send_cu(0);
    end
    wait_input_below(700);
    reset_fraction = 0.3;
    reset_fall_edge = cycle + 2;
    reset_rise_edge = reset_fall_edge + 3;
    wait_input_below(300);
    for (int p = 0; p < PLANES; p++)
      links[p].send_cu(1);
    wait_drained();
  endtask

  // Each CU under its own configuration, with TS shifts below 8 first
  task automatic test_config();
    for (int p = 0; p < PLANES; p++) begin
      links[p].ready_percent = 50 + 25 * p;
      for (int n = 0; n < 5; n++) begin
        candidate_t cu [16];
        links[p].send_config_load(n == 0 ? links[p].random_config(3, 7) : links[p].random_config(3, 13));
        links[p].make_cu(cu);
        links[p].send_candidates(cu, n == 4, 0, 0);
      end
    end
    wait_drained();
  endtask

  // Steps on the edge threshold, then a random gate configuration
  task automatic test_edges();
    for (int p = 0; p < PLANES; p++) begin
      config_t configuration;
      candidate_t cu [16];
      int step;
      step = links[p].random_range(20, 50);
      configuration = reset_config();
      configuration.distinct_threshold = 2;
      configuration.step_threshold = step;
      configuration.edge_threshold = 4;
      configuration.gradient_threshold4 = 4000;
      configuration.gradient_threshold8 = 60000;
      links[p].send_config_load(configuration);
      for (int n = 0; n < 2; n++) begin
        links[p].make_edge_cu(cu, step);
        links[p].send_candidates(cu, 0, 0, 2);
      end
      links[p].send_config_load(links[p].random_config(3, 13));
      links[p].make_cu(cu);
      links[p].send_candidates(cu, 1, 0, 0);
    end
    wait_drained();
  endtask

  // Candidates apart, so that rates and distortions meet in every order
  task automatic test_isolated();
    for (int p = 0; p < PLANES; p++) begin
      for (int n = 0; n < 3; n++) begin
        candidate_t cu [16];
        if (n > 0)
          links[p].send_config_load(links[p].random_config(3, 13));
        links[p].make_cu(cu);
        links[p].send_candidates(cu, n == 2, 0, 80);
      end
    end
    wait_drained();
  endtask

  // TBs of one candidate on different gates, at full rate and with stalls
  task automatic test_gates();
    for (int p = 0; p < PLANES; p++) begin
      links[p].ready_percent = 60 + 20 * p;
      for (int n = 0; n < 6; n++) begin
        candidate_t cu [16];
        if (n == 4)
          links[p].send_config_load(links[p].random_config(3, 13));
        links[p].make_gate_cu(cu);
        links[p].send_candidates(cu, n == 5, 0, n % 2 == 0 ? 0 : 12, n % 2 == 0 ? 0 : 10, 3);
      end
    end
    wait_drained();
  endtask

  // Stalls inside candidates and a slow residual receiver
  task automatic test_stalls();
    for (int p = 0; p < PLANES; p++) begin
      links[p].ready_percent = links[p].random_range(20, 100);
      for (int n = 0; n < 4; n++) begin
        candidate_t cu [16];
        if (links[p].chance(50))
          links[p].send_config_load(links[p].random_config(3, 13));
        links[p].make_cu(cu);
        links[p].send_candidates(cu, n == 3, 0, 4, 5 + 10 * n, 2 + 4 * n);
      end
    end
    wait_drained();
  endtask

  // MAIN

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = '0;
    in_data = '0;
    res_ready = '1;
    pt_in_data = '0;
    pt_in_side = '0;
    failed = 0;
    cycle = -1;
    reset_history = 8'hff;
    reset_fall_edge = -1;
    reset_rise_edge = 4;
    reset_fraction = 0.25;
    quiet_cycles = 0;
    pass_through_started = 0;
    pass_through_checked = 0;
    for (int i = 0; i < 3; i++)
      pass_through_driven[i] = '0;
    test_name = "workload";
    seed = 1;
    period_ns = 0.909;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int p = 0; p < PLANES; p++)
      links[p] = new(p, seed);

    // The design's assertions are disabled by its synchronized reset, which
    // acts three edges after rst_n falls. Runs that start from random
    // register contents keep them off until that reset has acted.
    $assertoff;
    fork
      run_clock();
      begin
        while (cycle < 5)
          @(negedge clk);
        $asserton;
      end
      begin
        #(200000.0 * period_ns);
        fail("run exceeded its time limit");
      end
    join_none

    // rst_n rises before edge 4, so the first beat can go at edge 7
    while (cycle < 9)
      @(negedge clk);
    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "config": test_config();
      "edges": test_edges();
      "isolated": test_isolated();
      "stalls": test_stalls();
      "gates": test_gates();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed) begin
      for (int p = 0; p < PLANES; p++)
        $display("plane %0d: records %0d, residual beats %0d", p, links[p].records_seen, links[p].residuals_seen);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
