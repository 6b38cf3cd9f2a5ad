module bergamot_rdo_tb;
  import rdo_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STALL_LIMIT = 150;       // cycles with in_ready low while a set is open
  localparam int WATCHDOG_LIMIT = 4000;   // cycles without any transfer while work is pending
  localparam int LATENCY_LIMIT = 44;
  localparam real THROUGHPUT_LIMIT = 17.5;

  localparam int SCREEN = 0;
  localparam int NATURAL = 1;
  localparam int MIXED = 2;

  localparam int GATE_TS = 0;
  localparam int GATE_DCT = 1;
  localparam int GATE_BOTH = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCHES = 3;

  // PORTS

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         in_valid;
  logic [95:0]  in_data;
  logic         in_ready;
  logic         rec_valid;
  logic [47:0]  rec_data;
  logic         res_valid;
  logic [51:0]  res_data;
  logic         res_ready;
  logic [255:0] pt_in_data;
  logic [7:0]   pt_in_side;
  logic [255:0] pt_out_data;
  logic [7:0]   pt_out_side;

  bergamot_rdo dut (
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

  string          test_name;
  int             seed;
  real            period_ns;
  bit             failed;
  longint         cycle;                  // index of the coming rising edge
  logic [7:0]     reset_history;          // bit i: rst_n sampled low at edge cycle - 1 - i
  rdo_stream_model model;

  // FAILURE

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL at edge %0d (%0t): %s", cycle, $realtime, message);
      $finish;
    end
  endfunction

  // STIMULUS

  // Generation lives in a class so that Verilator compiles each routine once
  // instead of inlining it at every call.
  class stimulus_source;
    longint unsigned random_state;
    logic [96:0]     items [$];        // bit 96 marks an idle cycle
    int              kind_deck [$];
    int              bubble_percent;   // chance of idle cycles between beats of a candidate

    // random numbers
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

    function logic [7:0] random_byte();
      longint unsigned value;
      value = next_random();
      return value[7:0];
    endfunction

    function int absolute(int value);
      return value < 0 ? -value : value;
    endfunction

    // beats
    function void send_beat(logic [95:0] data);
      items.push_back({1'b0, data});
    endfunction

    function void send_idle(int cycles);
      repeat (cycles)
        items.push_back({1'b1, 96'b0});
    endfunction

    function logic [95:0] junk_fields(logic [95:0] data, int beat, int prediction, bit cu_first);
      if (beat != 0) begin
        data[92] = chance(50);
        data[93] = chance(50);
      end else if (prediction != 3) begin
        data[93] = chance(50);
      end
      if (!cu_first)
        data[94] = chance(50);
      return data;
    endfunction

    function void send_candidate_beats(candidate_t candidate, int region, bit last_cu, int first_beat,
                                       int last_beat, bit junk);
      for (int beat = first_beat; beat <= last_beat; beat++) begin
        logic [95:0] data;
        bit          cu_first;
        if (beat != first_beat && bubble_percent > 0 && chance(bubble_percent))
          send_idle(random_range(1, 3));
        cu_first = candidate.prediction == 0 && region == 0 && beat == 0;
        data = data_beat(candidate, region, beat, cu_first && last_cu);
        if (junk)
          data = junk_fields(data, beat, candidate.prediction, cu_first);
        send_beat(data);
      end
    endfunction

    function void send_cu_range(candidate_t cu [16], bit last_cu, int first, int last, bit junk);
      for (int k = first; k <= last; k++)
        send_candidate_beats(cu[k], k % 4, last_cu, 0, 15, junk);
    endfunction

    function void send_cu(candidate_t cu [16], bit last_cu, bit junk);
      send_cu_range(cu, last_cu, 0, 15, junk);
    endfunction

    function void send_config(logic [7:0] address, logic [63:0] value, bit start, bit junk);
      logic [95:0]     data;
      longint unsigned filler;
      data = config_beat(address, value, start);
      if (junk) begin
        filler = next_random();
        data[83:64] = filler[19:0];
        data[93:92] = filler[21:20];
      end
      send_beat(data);
    endfunction

    // Registers 0x00 to 0x04 and the 32 table words, start bit on the first.
    function void send_config_load(config_t configuration, bit junk);
      for (int a = 0; a <= 4; a++)
        send_config(8'(a), register_value(configuration, 8'(a)), a == 0, junk);
      for (int a = 8'h80; a <= 8'h9f; a++)
        send_config(8'(a), register_value(configuration, 8'(a)), 1'b0, junk);
    endfunction

    // content
    function int clamp(int value, int low, int high);
      return value < low ? low : (value > high ? high : value);
    endfunction

    function int distinct_values(int sample [64], int x0, int y0, int n);
      int values [64];
      int count;
      count = 0;
      for (int y = y0; y < y0 + n; y++) begin
        for (int x = x0; x < x0 + n; x++) begin
          bit found;
          found = 0;
          for (int i = 0; i < count; i++)
            if (values[i] == sample[8 * y + x])
              found = 1;
          if (!found) begin
            values[count] = sample[8 * y + x];
            count++;
          end
        end
      end
      return count;
    endfunction

    function int largest_step(int sample [64]);
      int step;
      step = 0;
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          if (x > 0 && absolute(sample[8 * y + x] - sample[8 * y + x - 1]) > step)
            step = absolute(sample[8 * y + x] - sample[8 * y + x - 1]);
          if (y > 0 && absolute(sample[8 * y + x] - sample[8 * (y - 1) + x]) > step)
            step = absolute(sample[8 * y + x] - sample[8 * (y - 1) + x]);
        end
      end
      return step;
    endfunction

    function void palette(int count, output int values [6]);
      for (int i = 0; i < count; i++) begin
        bit close;
        do begin
          values[i] = random_range(0, 1023);
          close = 0;
          for (int j = 0; j < i; j++)
            if (absolute(values[i] - values[j]) <= 40)
              close = 1;
        end while (close);
      end
    endfunction

    function void fill_rectangle(inout int sample [64], input int x0, input int x1, input int y0,
                                 input int y1, input int value);
      for (int y = y0; y <= y1; y++)
        for (int x = x0; x <= x1; x++)
          sample[8 * y + x] = value;
    endfunction

    function void screen_samples(output int sample [64]);
      int values [6];
      int count;
      do begin
        count = random_range(2, 6);
        palette(count, values);
        fill_rectangle(sample, 0, 7, 0, 7, values[0]);
        for (int v = 1; v < count; v++) begin
          int x0;
          int y0;
          x0 = random_range(0, 6);
          y0 = random_range(0, 6);
          fill_rectangle(sample, x0, random_range(x0, 7), y0, random_range(y0, 7), values[v]);
        end
      end while (distinct_values(sample, 0, 0, 8) < 2);
    endfunction

    // Smooth ramp whose steps stay below the reset T_step and gradient thresholds.
    function void natural_samples(output int sample [64]);
      bit good;
      do begin
        int base;
        int slope_x;
        int slope_y;
        base = random_range(150, 850);
        slope_x = random_range(-6, 6);
        slope_y = random_range(-6, 6);
        for (int y = 0; y < 8; y++)
          for (int x = 0; x < 8; x++)
            sample[8 * y + x] = clamp(base + slope_x * x + slope_y * y + random_range(-2, 2), 0, 1023);
        good = distinct_values(sample, 0, 0, 8) > 8 && largest_step(sample) <= 24;
        for (int q = 0; q < 4; q++)
          if (distinct_values(sample, 4 * (q % 2), 4 * (q / 2), 4) <= 6)
            good = 0;
      end while (!good);
    endfunction

    // Screen patch across the center, so that every TB holds both kinds.
    function void mixed_samples(output int sample [64]);
      bit good;
      do begin
        int x0;
        int y0;
        int value;
        natural_samples(sample);
        x0 = random_range(2, 3);
        y0 = random_range(2, 3);
        value = sample[8 * y0 + x0] > 512 ? sample[8 * y0 + x0] - random_range(100, 300)
                                          : sample[8 * y0 + x0] + random_range(100, 300);
        fill_rectangle(sample, x0, random_range(4, 5), y0, random_range(4, 5), value);
        good = distinct_values(sample, 0, 0, 8) > 8 && largest_step(sample) > 24;
        for (int q = 0; q < 4; q++)
          if (distinct_values(sample, 4 * (q % 2), 4 * (q / 2), 4) <= 6)
            good = 0;
      end while (!good);
    endfunction

    function void region_samples(int kind, output int sample [64]);
      case (kind)
        SCREEN: screen_samples(sample);
        NATURAL: natural_samples(sample);
        default: mixed_samples(sample);
      endcase
    endfunction

    // Kinds come from shuffled decks of 100 so that every 100 regions hold exactly 50, 30 and 20.
    function int region_kind();
      if (kind_deck.size() == 0) begin
        for (int i = 0; i < 100; i++)
          kind_deck.push_back(i < 50 ? SCREEN : (i < 80 ? NATURAL : MIXED));
        for (int i = 99; i > 0; i--) begin
          int j;
          int kind;
          j = random_range(0, i);
          kind = kind_deck[i];
          kind_deck[i] = kind_deck[j];
          kind_deck[j] = kind;
        end
      end
      return kind_deck.pop_front();
    endfunction

    // Residual styles: 0 zero, 1 small sparse, 2 moderate smooth, 3 uniform +-300,
    // 4 large spikes, 5 large ramp, 6 extreme checkerboard, 7 full range, 8 moderate with spikes.
    function void residual_samples(int style, output int residual [64]);
      int base;
      int slope_x;
      int slope_y;
      base = random_range(-30, 30);
      slope_x = random_range(-4, 4);
      slope_y = random_range(-4, 4);
      if (style == 5) begin
        base = random_range(-200, 200);
        slope_x = random_range(-40, 40);
        slope_y = random_range(-40, 40);
      end
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          int value;
          case (style)
            0: value = 0;
            1: value = chance(70) ? 0 : (chance(83) ? random_range(-3, 3) : random_range(-40, 40));
            2: value = base + slope_x * x + slope_y * y + random_range(-8, 8);
            3: value = random_range(-300, 300);
            4: value = chance(85) ? 0 : (chance(50) ? random_range(100, 700) : -random_range(100, 700));
            5: value = base + slope_x * x + slope_y * y + random_range(-3, 3);
            6: value = (x + y) % 2 ? -1024 : 1023;
            7: value = random_range(-1024, 1023);
            default: value = chance(95) ? base + slope_x * x + slope_y * y + random_range(-8, 8)
                                        : random_range(-200, 200);
          endcase
          residual[8 * y + x] = clamp(value, -1024, 1023);
        end
      end
    endfunction

    function int style_for(int kind);
      case (kind)
        SCREEN: return 1;
        NATURAL: return 2;
        default: return 8;
      endcase
    endfunction

    function void make_cu(output candidate_t cu [16], input int kinds [4], input int size_percent);
      int samples [4][64];
      for (int r = 0; r < 4; r++)
        region_samples(kinds[r], samples[r]);
      for (int k = 0; k < 16; k++) begin
        cu[k].prediction = k / 4;
        cu[k].size8 = chance(size_percent);
        cu[k].vertical = chance(50);
        cu[k].sample = samples[k % 4];
        residual_samples(style_for(kinds[k % 4]), cu[k].residual);
      end
    endfunction

    function void make_workload_cu(output candidate_t cu [16]);
      int kinds [4];
      for (int r = 0; r < 4; r++)
        kinds[r] = region_kind();
      make_cu(cu, kinds, 50);
    endfunction

    function void make_uniform_cu(output candidate_t cu [16], input int kind, input int size_percent);
      int kinds [4];
      for (int r = 0; r < 4; r++)
        kinds[r] = kind;
      make_cu(cu, kinds, size_percent);
    endfunction

    // 4x4 quarter with a given gate under the reset configuration.
    function void quarter_samples(inout int sample [64], input int quarter, input int gate);
      candidate_t probe;
      config_t    configuration;
      int         x0;
      int         y0;
      longint     gradient;
      longint     edges;
      longint     distinct;
      bit         ts_live;
      bit         dct_live;
      configuration = reset_config();
      x0 = 4 * (quarter % 2);
      y0 = 4 * (quarter / 2);
      probe.prediction = 0;
      probe.size8 = 0;
      probe.vertical = 0;
      do begin
        int base;
        int slope_x;
        int slope_y;
        base = random_range(150, 850);
        slope_x = random_range(2, 6) * (chance(50) ? 1 : -1);
        slope_y = random_range(2, 6) * (chance(50) ? 1 : -1);
        for (int y = 0; y < 4; y++) begin
          for (int x = 0; x < 4; x++) begin
            int value;
            if (gate == GATE_TS)
              value = base + (x >= random_range(1, 3) ? 200 : 0) + (y >= 2 ? 90 : 0);
            else
              value = base + slope_x * x + slope_y * y + random_range(-1, 1);
            sample[8 * (y0 + y) + x0 + x] = clamp(value, 0, 1023);
          end
        end
        if (gate == GATE_BOTH) begin
          int x;
          int y;
          x = random_range(0, 3);
          y = random_range(0, 3);
          sample[8 * (y0 + y) + x0 + x] = clamp(sample[8 * (y0 + y) + x0 + x] + (chance(50) ? 150 : -150),
                                                0, 1023);
        end
        probe.sample = sample;
        block_statistics(probe, configuration, quarter, gradient, edges, distinct);
        block_gate(probe, configuration, gradient, edges, distinct, ts_live, dct_live);
      end while ((gate == GATE_TS && !(ts_live && !dct_live)) || (gate == GATE_DCT && !(dct_live && !ts_live))
                 || (gate == GATE_BOTH && !(ts_live && dct_live)));
    endfunction
  endclass

  stimulus_source stimulus;

  function automatic longint unsigned next_random();
    return stimulus.next_random();
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.random_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  function automatic logic [7:0] random_byte();
    return stimulus.random_byte();
  endfunction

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

  // DRIVER STATE

  bit           offering;
  logic [95:0]  offer;
  bit           offer_taken;
  bit           driver_enabled;
  int           res_ready_mode;
  int           res_ready_percent;
  int           stretch_left;
  bit           stretch_level;
  int           stretch_low_min;
  int           stretch_low_max;
  int           stretch_high_min;
  int           stretch_high_max;
  logic [263:0] pass_through_driven;

  // RESET CONTROL

  longint       reset_fall_edge;
  longint       reset_rise_edge;
  real          reset_fraction;
  int           trigger_candidate;
  int           trigger_position;
  int           trigger_length;
  longint       trigger_beats;
  longint       beats_taken;
  longint       release_edge;
  bit           release_pending;
  longint       worst_release_to_beat;
  int           resets_applied;

  // SCOREBOARD STATE

  bit           res_held;
  logic [51:0]  res_held_data;
  int           stall_cycles;
  int           quiet_cycles;
  bit           measure;
  longint       measure_first_beat;
  longint       measure_last_record;
  int           measure_candidates;
  int           measure_both;
  bit           check_latency;
  longint       worst_latency;
  longint       records_seen;
  longint       residuals_seen;
  longint       framing_records;
  longint       config_records;
  longint       parity_beats;
  longint       dct_blocks_seen;
  longint       ts_blocks_seen;

  function automatic string record_text(logic [47:0] record);
    return $sformatf("cost=%0d modes=%b size8=%0d region=%0d prediction=%0d cu_end=%0d winner=%0d framing=%0d config=%0d both=%0d vertical=%0d",
                     record[31:0], record[35:32], record[36], record[38:37], record[40:39], record[41],
                     record[43:42], record[44], record[45], record[46], record[47]);
  endfunction

  function automatic string residual_text(logic [51:0] beat);
    return $sformatf("residuals=%0d,%0d,%0d,%0d parity=%b winner=%0d first=%0d last=%0d",
                     $signed(beat[10:0]), $signed(beat[21:11]), $signed(beat[32:22]), $signed(beat[43:33]),
                     beat[47:44], beat[49:48], beat[50], beat[51]);
  endfunction

  function automatic string block_text(expected_record_t expected);
    string text;
    text = "";
    for (int t = 0; t < expected.result.block_count; t++) begin
      block_result_t b;
      b = expected.result.block[t];
      text = {text, $sformatf("\n    TB%0d G=%0d E=%0d V=%0d live TS=%0d DCT=%0d  D_TS=%0d R_TS=%0d cost_TS=%0d  D_DCT=%0d R_DCT=%0d cost_DCT=%0d",
                              t, b.gradient, b.edges, b.distinct, b.ts_live, b.dct_live, b.ts_distortion, b.ts_rate,
                              b.ts_cost, b.dct_distortion, b.dct_rate, b.dct_cost)};
    end
    return text;
  endfunction

  function automatic void check_record(logic [47:0] record);
    expected_record_t expected;
    longint           latency;
    if (model.records.size() == 0) begin
      fail($sformatf("record with no candidate outstanding: %s", record_text(record)));
      return;
    end
    expected = model.records.pop_front();
    if (record !== expected.data) begin
      fail($sformatf("record of candidate %0d (CU %0d) differs\n  expected %s\n  got      %s%s",
                     expected.candidate_number, expected.cu_number, record_text(expected.data),
                     record_text(record), block_text(expected)));
      return;
    end
    latency = cycle - expected.last_beat_cycle;
    if (check_latency) begin
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("record of candidate %0d came %0d cycles after its last beat, limit %0d",
                       expected.candidate_number, latency, LATENCY_LIMIT));
    end
    if (expected.cu_end)
      model.cu_end_sent[expected.cu_number] = 1;
    if (measure) begin
      measure_last_record = cycle;
      measure_candidates++;
      if (record[46])
        measure_both++;
    end
    for (int t = 0; t < expected.result.block_count; t++) begin
      if (expected.result.block[t].ts_live && expected.result.block[t].dct_live) begin
        if (expected.result.block[t].dct_chosen)
          dct_blocks_seen++;
        else
          ts_blocks_seen++;
      end
    end
    records_seen++;
    if (record[44])
      framing_records++;
    if (record[45])
      config_records++;
  endfunction

  function automatic void check_residual(logic [51:0] beat);
    expected_residual_t expected;
    if (model.residuals.size() == 0) begin
      fail($sformatf("residual beat with no winner outstanding: %s", residual_text(beat)));
      return;
    end
    expected = model.residuals[0];
    if (!model.drain_allowed()) begin
      fail($sformatf("residual beat %0d of CU %0d before its set was closed with every CU-end record sent",
                     expected.beat, expected.cu_number));
      return;
    end
    if (beat !== expected.data) begin
      fail($sformatf("residual beat %0d of CU %0d differs\n  expected %s\n  got      %s",
                     expected.beat, expected.cu_number, residual_text(expected.data), residual_text(beat)));
      return;
    end
    if (beat[47:44] != 0)
      parity_beats++;
    residuals_seen++;
    model.residual_sent();
  endfunction

  function automatic void take_input(logic [95:0] data);
    beat_outcome_t outcome;
    outcome = model.take_beat(data, cycle);
    beats_taken++;
    if (measure && measure_first_beat < 0)
      measure_first_beat = cycle;
    if (outcome.taken_while_closed)
      fail($sformatf("beat %0d of CU %0d taken while its tile-buffer set is still closed, beyond the two the input buffer may hold",
                     outcome.beat, model.cu_number));
    if (outcome.candidate_start && outcome.candidate_number == trigger_candidate) begin
      reset_fall_edge = cycle + trigger_position;
      reset_rise_edge = reset_fall_edge + trigger_length;
      trigger_candidate = -1;
    end
    if (beats_taken == trigger_beats) begin
      reset_fall_edge = cycle + trigger_position;
      reset_rise_edge = reset_fall_edge + trigger_length;
      trigger_beats = -1;
    end
  endfunction

  // CYCLE PROCESS

  // Everything runs at the falling edge: outputs are settled there, and the
  // values sampled and driven are the ones the next rising edge sees.
  always @(negedge clk) begin
    bit          seen_in_ready;
    bit          seen_rec_valid;
    logic [47:0] seen_rec_data;
    bit          seen_res_valid;
    logic [51:0] seen_res_data;
    bit          fire_in;
    bit          fire_res;
    bit          ready_in_reset;
    bit          outputs_in_reset;
    bit          logic_reset_now;
    bit          pending;
    logic [263:0] pass_through_out;

    cycle++;
    seen_in_ready = in_ready;
    seen_rec_valid = rec_valid;
    seen_rec_data = rec_data;
    seen_res_valid = res_valid;
    seen_res_data = res_data;
    pass_through_out = {pt_out_side, pt_out_data};

    // pass-through
    if (cycle >= 1 && pass_through_out !== pass_through_driven)
      fail($sformatf("pt_out differs from the previous cycle's pt_in: expected %h got %h",
                     pass_through_driven, pass_through_out));
    pass_through_driven = {random_byte(), next_random(), next_random(), next_random(), next_random()};
    {pt_in_side, pt_in_data} = pass_through_driven;
    scan_in = random_byte();

    // input driver
    if (offer_taken)
      offering = 0;
    if (!offering && driver_enabled && stimulus.items.size() > 0) begin
      logic [96:0] item;
      item = stimulus.items.pop_front();
      if (!item[96]) begin
        offering = 1;
        offer = item[95:0];
      end
    end
    in_valid = offering;
    in_data = offering ? offer : {random_byte(), random_byte(), random_byte(), random_byte(), next_random()};

    // residual link receiver
    case (res_ready_mode)
      READY_HIGH: res_ready = 1'b1;
      READY_LOW: res_ready = 1'b0;
      READY_RANDOM: res_ready = chance(res_ready_percent);
      default: begin
        if (stretch_left == 0) begin
          stretch_level = !stretch_level;
          stretch_left = stretch_level ? random_range(stretch_high_min, stretch_high_max)
                                       : random_range(stretch_low_min, stretch_low_max);
        end
        stretch_left--;
        res_ready = stretch_level;
      end
    endcase

    // transfers at the coming edge
    fire_in = offering && seen_in_ready;
    fire_res = seen_res_valid && res_ready;
    offer_taken = fire_in;
    ready_in_reset = reset_history[2];
    outputs_in_reset = reset_history[3];
    logic_reset_now = reset_history[2];

    // reset edges
    if (cycle >= 3 && ready_in_reset && seen_in_ready)
      fail("in_ready high more than two edges after rst_n was sampled low");
    if (cycle >= 4 && outputs_in_reset && (seen_rec_valid || seen_res_valid))
      fail($sformatf("rec_valid=%0d res_valid=%0d while the logic is in reset", seen_rec_valid, seen_res_valid));
    if (!reset_history[2] && reset_history[3]) begin
      release_edge = cycle;
      release_pending = offering;
    end
    if (release_pending && fire_in) begin
      release_pending = 0;
      if (cycle - release_edge > worst_release_to_beat)
        worst_release_to_beat = cycle - release_edge;
    end

    if (cycle >= 4) begin
      if (seen_rec_valid)
        check_record(seen_rec_data);
      if (fire_in)
        take_input(offer);
      if (fire_res)
        check_residual(seen_res_data);

      // residual link holds its beat
      if (res_held && !outputs_in_reset && !(seen_res_valid && seen_res_data === res_held_data))
        fail($sformatf("res_valid or res_data changed before the transfer: held %s", residual_text(res_held_data)));
      res_held = seen_res_valid && !res_ready;
      res_held_data = seen_res_data;

      // input stalled with a set open
      if (offering && !seen_in_ready && !ready_in_reset && !model.input_blocked())
        stall_cycles++;
      else
        stall_cycles = 0;
      if (stall_cycles > STALL_LIMIT)
        fail($sformatf("in_ready low for %0d cycles while the set the next beat needs is open", stall_cycles));

      // watchdog
      pending = (offering && !model.input_blocked()) || model.records.size() > 0
                || (model.residuals.size() > 0 && res_ready && model.drain_allowed());
      if (seen_rec_valid || fire_in || fire_res || !pending || ready_in_reset)
        quiet_cycles = 0;
      else
        quiet_cycles++;
      if (quiet_cycles > WATCHDOG_LIMIT)
        fail($sformatf("watchdog: no transfer for %0d cycles with %0d records and %0d residual beats outstanding",
                       quiet_cycles, model.records.size(), model.residuals.size()));
    end

    if (logic_reset_now) begin
      model.reset();
      res_held = 0;
    end

    // reset pin
    if (cycle == reset_fall_edge) begin
      fork
        begin
          #(reset_fraction * period_ns) rst_n = 1'b0;
        end
      join_none
      resets_applied++;
    end
    if (cycle == reset_rise_edge) begin
      fork
        begin
          #(reset_fraction * period_ns) rst_n = 1'b1;
        end
      join_none
    end
  end

  // Gate-level runs start from arbitrary state, so the check starts once the register has loaded.
  bit pass_through_started;
  bit pass_through_checked;

  initial begin
    pass_through_started = 0;
    pass_through_checked = 0;
  end

  always @(posedge clk) begin
    pass_through_started <= 1'b1;
    pass_through_checked <= pass_through_started;
  end

  property pass_through_one_cycle;
    @(posedge clk) disable iff (!pass_through_checked)
      {pt_out_side, pt_out_data} == $past({pt_in_side, pt_in_data});
  endproperty

  assert property (pass_through_one_cycle)
    else fail("pass-through assertion: pt_out is not the previous cycle's pt_in");

  // WAITS AND RESETS

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  task automatic wait_input_empty();
    while (stimulus.items.size() > 0 || offering)
      @(negedge clk);
  endtask

  task automatic wait_records();
    wait_input_empty();
    while (model.records.size() > 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  task automatic wait_drained();
    wait_records();
    while (model.residuals.size() > 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  task automatic reset_after(int delay, int length);
    reset_fraction = 0.1 + 0.3 * real'(random_range(0, 100)) / 100.0;
    reset_fall_edge = cycle + delay;
    reset_rise_edge = reset_fall_edge + length;
  endtask

  // Until in_ready is held low, so that nothing queued now is taken before the reset.
  task automatic wait_in_reset();
    while (cycle < reset_fall_edge + 3)
      @(negedge clk);
  endtask

  task automatic wait_reset_done();
    while (cycle <= reset_rise_edge + 4)
      @(negedge clk);
  endtask

  task automatic reset_on_candidate(int candidate_number, int position, int length);
    reset_fraction = 0.1 + 0.3 * real'(random_range(0, 100)) / 100.0;
    trigger_candidate = candidate_number;
    trigger_position = position;
    trigger_length = length;
  endtask

  task automatic reset_on_beat(longint beat_count, int delay, int length);
    reset_fraction = 0.1 + 0.3 * real'(random_range(0, 100)) / 100.0;
    trigger_beats = beat_count;
    trigger_position = delay;
    trigger_length = length;
  endtask

  task automatic set_stretches(int low_min, int low_max, int high_min, int high_max);
    stretch_low_min = low_min;
    stretch_low_max = low_max;
    stretch_high_min = high_min;
    stretch_high_max = high_max;
    stretch_left = 0;
    stretch_level = 1;
    res_ready_mode = READY_STRETCHES;
  endtask

  // TESTS

  task automatic test_workload();
    candidate_t cu [16];
    config_t    configuration;
    measure = 1;
    measure_first_beat = -1;
    for (int tile = 0; tile < 2; tile++) begin
      configuration = reset_config();
      if (tile == 1) begin
        configuration.lambda = 28;
        configuration.quant_ts = make_quant(1100, 12, 60, 4);
        for (int c = 0; c < 8; c++)
          configuration.bit_cost[1][c][1] = 30 + c;
      end
      stimulus.send_config_load(configuration, 0);
      for (int n = 0; n < 64; n++) begin
        stimulus.make_workload_cu(cu);
        stimulus.send_cu(cu, 0, 0);
        while (stimulus.items.size() > 1024)
          @(negedge clk);
      end
    end
    wait_records();
    measure = 0;
    begin
      real cycles_per_candidate;
      real share;
      cycles_per_candidate = real'(measure_last_record - measure_first_beat + 1) / real'(measure_candidates);
      share = real'(measure_both) / real'(measure_candidates);
      $display("FIGURE cycles_per_64_samples %0.3f", cycles_per_candidate);
      $display("FIGURE both_path_share %0.3f", share);
      if (measure_candidates != 2048)
        fail($sformatf("workload measured %0d candidates, not 2048", measure_candidates));
      if (cycles_per_candidate > THROUGHPUT_LIMIT)
        fail($sformatf("sustained %0.3f cycles per 64 samples, limit %0.1f", cycles_per_candidate, THROUGHPUT_LIMIT));
    end
    wait_drained();
  endtask

  task automatic send_isolated_cu(candidate_t cu [16], bit last_cu);
    for (int k = 0; k < 16; k++) begin
      stimulus.send_candidate_beats(cu[k], k % 4, last_cu, 0, 15, 0);
      wait_records();
      stimulus.send_idle(random_range(0, 3));
    end
  endtask

  task automatic test_latency();
    candidate_t cu [16];
    check_latency = 1;
    worst_latency = 0;

    // both paths on 8x8 candidates
    stimulus.make_uniform_cu(cu, MIXED, 100);
    for (int k = 0; k < 16; k++)
      stimulus.residual_samples(k % 2 ? 5 : 7, cu[k].residual);
    send_isolated_cu(cu, 0);

    // both paths on every 4x4 TB
    for (int k = 0; k < 16; k++) begin
      cu[k].size8 = 0;
      for (int q = 0; q < 4; q++)
        stimulus.quarter_samples(cu[k].sample, q, GATE_BOTH);
      stimulus.residual_samples(k % 3 == 0 ? 7 : (k % 3 == 1 ? 6 : 3), cu[k].residual);
    end
    send_isolated_cu(cu, 0);

    // single-path and BDPCM candidates
    stimulus.make_workload_cu(cu);
    for (int k = 12; k < 16; k++)
      stimulus.residual_samples(6, cu[k].residual);
    send_isolated_cu(cu, 0);
    stimulus.make_uniform_cu(cu, NATURAL, 50);
    send_isolated_cu(cu, 1);

    wait_drained();
    $display("FIGURE decision_latency_cycles %0d", worst_latency);
    check_latency = 0;
  endtask

  task automatic test_backpressure();
    candidate_t cu [16];

    // res_ready low: both sets fill, then the input stops
    res_ready_mode = READY_LOW;
    for (int n = 0; n < 6; n++) begin
      stimulus.make_workload_cu(cu);
      stimulus.send_cu(cu, 0, 0);
    end
    while (!(model.candidate_number == 64 && model.input_blocked() && model.records.size() == 0))
      @(negedge clk);
    wait_cycles(2000);
    if (model.candidate_number != 64 || beats_taken < 64 * 16 || beats_taken > 64 * 16 + 2)
      fail($sformatf("input took %0d beats with both sets closed, expected %0d and at most two more",
                     beats_taken, 64 * 16));

    // random acceptance
    res_ready_mode = READY_RANDOM;
    res_ready_percent = 30;
    for (int n = 0; n < 6; n++) begin
      stimulus.make_workload_cu(cu);
      stimulus.send_cu(cu, n == 1 || n == 2, 0);
      stimulus.send_idle(random_range(0, 20));
    end
    wait_input_empty();

    // long stretches low
    set_stretches(200, 1500, 5, 200);
    for (int n = 0; n < 8; n++) begin
      stimulus.make_workload_cu(cu);
      stimulus.send_cu(cu, n == 3, 0);
    end
    wait_input_empty();

    // short random stalls
    res_ready_mode = READY_RANDOM;
    res_ready_percent = 80;
    for (int n = 0; n < 3; n++) begin
      stimulus.make_workload_cu(cu);
      stimulus.send_cu(cu, n == 2, 0);
    end
    wait_input_empty();
    res_ready_mode = READY_HIGH;
    wait_drained();
  endtask

  task automatic test_gates();
    candidate_t cu [16];
    int         combination;
    int         slot;
    combination = 0;

    // 81 gate combinations over four 4x4 TBs, then one 8x8 per gate
    for (int n = 0; n < 7; n++) begin
      for (int k = 0; k < 16; k++) begin
        cu[k].prediction = k / 4;
        cu[k].vertical = chance(50);
        if (k / 4 == 3) begin
          int samples [64];
          stimulus.region_samples(random_range(0, 2), samples);
          cu[k].sample = samples;
          cu[k].size8 = chance(50);
          stimulus.residual_samples(random_range(1, 5), cu[k].residual);
        end else if (combination < 81) begin
          int code;
          code = combination;
          cu[k].size8 = 0;
          for (int q = 0; q < 4; q++) begin
            stimulus.quarter_samples(cu[k].sample, q, code % 3);
            code /= 3;
          end
          stimulus.residual_samples(random_range(1, 5), cu[k].residual);
          combination++;
        end else begin
          int samples [64];
          slot = combination - 81;
          stimulus.region_samples(slot == 0 ? SCREEN : (slot == 1 ? NATURAL : MIXED), samples);
          cu[k].sample = samples;
          cu[k].size8 = 1;
          stimulus.residual_samples(random_range(1, 5), cu[k].residual);
          combination++;
        end
      end
      stimulus.send_cu(cu, 0, 0);
    end

    // ties: zero residuals cost the same on both paths, so TS and prediction 0 win
    stimulus.make_uniform_cu(cu, MIXED, 50);
    for (int k = 0; k < 16; k++)
      stimulus.residual_samples(0, cu[k].residual);
    stimulus.send_cu(cu, 0, 0);
    for (int k = 0; k < 4; k++)
      stimulus.residual_samples(3, cu[k].residual);
    stimulus.send_cu(cu, 1, 0);

    wait_drained();
    if (dct_blocks_seen == 0 || ts_blocks_seen == 0)
      fail($sformatf("stimulus: both-path TBs decided DCT %0d times and TS %0d times", dct_blocks_seen, ts_blocks_seen));
    $display("both-path TBs: %0d to DCT, %0d to TS", dct_blocks_seen, ts_blocks_seen);
  endtask

  task automatic test_config();
    candidate_t cu [16];
    config_t    changed;
    config_t    other;

    changed = reset_config();
    changed.lambda = 45;
    changed.quant_ts = make_quant(900, 11, 40, 3);
    changed.quant_dct4 = make_quant(150, 12, 400, 4);
    changed.quant_dct8 = make_quant(200, 12, 300, 4);
    changed.distinct_threshold = 4;
    changed.step_threshold = 60;
    changed.edge_threshold = 3;
    changed.gradient_threshold4 = 500;
    changed.gradient_threshold8 = 2500;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 8; c++)
        for (int n = 0; n < 16; n++)
          changed.bit_cost[p][c][n] = (7 * n + 3 * c + 11 * p) % 200 + 1;
    other = changed;
    other.lambda = 300;
    other.distinct_threshold = 1;
    other.step_threshold = 5;

    // first load offered from the first cycle after reset
    reset_after(1, 3);
    wait_in_reset();
    stimulus.send_config_load(changed, 1);
    wait_reset_done();
    stimulus.make_workload_cu(cu);
    stimulus.send_cu(cu, 0, 1);
    wait_records();
    if (model.configuration.lambda != 45)
      fail("model did not apply the configuration load offered right after reset");

    // mid-candidate, between candidates, continuation after a dropped start
    stimulus.make_workload_cu(cu);
    stimulus.send_cu_range(cu, 0, 0, 1, 1);
    stimulus.send_candidate_beats(cu[2], 2, 0, 0, 4, 1);
    stimulus.send_config(8'h03, 64'd300, 1, 1);
    stimulus.send_config(8'h04, register_value(other, 8'h04), 0, 1);
    stimulus.send_candidate_beats(cu[2], 2, 0, 5, 15, 1);
    stimulus.send_cu_range(cu, 0, 3, 5, 1);
    stimulus.send_config(8'h03, 64'd77, 1, 0);
    stimulus.send_config(8'h80, 64'hffff_ffff_ffff_ffff, 0, 0);
    stimulus.send_cu_range(cu, 0, 6, 14, 1);
    stimulus.send_candidate_beats(cu[15], 3, 0, 0, 14, 1);
    stimulus.send_config(8'h00, register_value(other, 8'h00), 0, 1);
    stimulus.send_candidate_beats(cu[15], 3, 0, 15, 15, 1);

    // at the CU boundary, with the previous CU's records still in flight
    stimulus.send_config_load(other, 1);
    stimulus.make_workload_cu(cu);
    stimulus.send_cu(cu, 0, 1);

    // continuation without a start at a boundary, then a legal packet with unlisted addresses
    stimulus.send_config(8'h03, 64'd999, 0, 1);
    stimulus.send_config(8'h03, 64'd31, 1, 1);
    stimulus.send_config(8'h06, 64'h1234, 0, 1);
    stimulus.send_config(8'h7f, 64'h5678, 0, 1);
    stimulus.send_config(8'ha0, 64'h9abc, 0, 1);
    stimulus.send_config(8'hff, 64'hdef0, 0, 1);
    stimulus.make_workload_cu(cu);
    stimulus.send_cu_range(cu, 0, 0, 0, 1);
    stimulus.send_config(8'h03, 64'd555, 0, 1);
    stimulus.send_cu_range(cu, 0, 1, 15, 1);

    // two packets back to back, then the tile start after a last CU
    stimulus.send_config(8'h03, 64'd18, 1, 1);
    stimulus.send_config(8'h03, 64'd19, 1, 1);
    stimulus.send_config(8'h04, register_value(changed, 8'h04), 0, 1);
    stimulus.make_workload_cu(cu);
    stimulus.send_cu(cu, 1, 1);
    stimulus.send_idle(30);
    stimulus.send_config_load(changed, 1);
    stimulus.make_workload_cu(cu);
    stimulus.send_cu(cu, 0, 1);
    wait_records();
    if (model.configuration.lambda != 45 || config_records < 5)
      fail($sformatf("stimulus: configuration sequence ended with lambda %0d and %0d flagged records",
                     model.configuration.lambda, config_records));

    // packet cut by a reset; the upstream goes on with the rest of the packet
    reset_on_beat(beats_taken + 12, 0, 3);
    stimulus.send_config_load(other, 1);
    stimulus.make_workload_cu(cu);
    stimulus.send_cu(cu, 0, 1);
    wait_reset_done();
    wait_records();
    if (model.configuration.lambda != 20)
      fail("stimulus: the packet cut by reset was not followed by the default configuration");

    // hunting: dropped data beats, then a packet at the boundary
    stimulus.make_workload_cu(cu);
    reset_after(2, 4);
    wait_reset_done();
    stimulus.send_cu_range(cu, 0, 9, 10, 1);
    stimulus.send_config_load(changed, 1);
    stimulus.send_cu(cu, 1, 1);
    wait_drained();
    if (model.configuration.lambda != 45)
      fail("stimulus: the packet sent while hunting was not applied in the model");
  endtask

  task automatic test_reset_position();
    candidate_t cu [16];
    candidate_t target [16];
    int         lengths [8] = '{3, 3, 4, 3, 5, 3, 8, 17};
    for (int pass = 0; pass < 2; pass++) begin
      for (int position = 0; position < (pass == 0 ? 26 : 18); position++) begin
        int kinds [4];
        int base;

        // candidate 5 of the second CU is a both-path 8x8 on the first pass, TS only on the second
        kinds = '{SCREEN, pass == 0 ? MIXED : SCREEN, NATURAL, SCREEN};
        stimulus.make_cu(target, kinds, 50);
        target[5].size8 = 1;
        stimulus.make_workload_cu(cu);
        res_ready_mode = position % 3 == 0 ? READY_RANDOM : READY_HIGH;
        res_ready_percent = 50;
        base = model.candidate_number;
        reset_on_candidate(base + 16 + 5, position, lengths[position % 8]);
        stimulus.send_cu(cu, 0, 0);
        stimulus.send_cu(target, 0, 0);
        stimulus.make_workload_cu(cu);
        stimulus.send_cu(cu, 1, 0);
        wait_reset_done();
        wait_input_empty();
        stimulus.make_workload_cu(cu);
        stimulus.send_cu(cu, 1, 0);
        res_ready_mode = READY_HIGH;
        wait_drained();
      end
    end
    $display("resets applied %0d, first beat offered through a reset taken at most %0d edges after r + 3", resets_applied,
             worst_release_to_beat);
  endtask

  task automatic random_traffic(int cus, bit illegal);
    candidate_t cu [16];
    config_t    configuration;
    configuration = reset_config();
    for (int n = 0; n < cus; n++) begin
      if (chance(30)) begin
        configuration.lambda = random_range(0, 200);
        configuration.quant_ts = make_quant(random_range(256, 2048), random_range(10, 13), random_range(16, 128), random_range(2, 5));
        configuration.distinct_threshold = random_range(3, 7);
        configuration.step_threshold = random_range(10, 60);
        configuration.edge_threshold = random_range(1, 4);
        for (int c = 0; c < 8; c++)
          configuration.bit_cost[random_range(0, 1)][c][random_range(0, 15)] = random_range(0, 255);
        stimulus.send_config_load(configuration, 1);
      end
      stimulus.make_workload_cu(cu);
      for (int k = 0; k < 16; k++) begin
        if (illegal && chance(3))
          stimulus.send_config(8'(random_range(0, 5)), {next_random()}, chance(50), 1);
        if (chance(10))
          stimulus.send_idle(random_range(1, 8));
        stimulus.send_candidate_beats(cu[k], k % 4, chance(15), 0, 15, 1);
      end
    end
  endtask

  task automatic test_reset_misc();
    candidate_t cu [16];
    int         base;

    // random start state, then reset and a CU with no configuration
    res_ready_mode = READY_RANDOM;
    res_ready_percent = 40;
    stimulus.bubble_percent = 3;
    random_traffic(6, 1);
    stimulus.bubble_percent = 0;
    while (stimulus.items.size() > 600)
      @(negedge clk);
    reset_after(random_range(1, 40), 3);
    while (cycle < reset_fall_edge + 2)
      @(negedge clk);
    stimulus.items.delete();
    stimulus.make_workload_cu(cu);
    stimulus.send_cu(cu, 1, 0);
    wait_reset_done();
    res_ready_mode = READY_HIGH;
    wait_drained();

    // reset with the input stalled on two closed sets
    res_ready_mode = READY_LOW;
    base = model.candidate_number;
    for (int n = 0; n < 5; n++) begin
      stimulus.make_workload_cu(cu);
      stimulus.send_cu(cu, 0, 0);
    end
    while (!(model.candidate_number >= base + 64 && model.input_blocked() && model.records.size() == 0))
      @(negedge clk);
    reset_after(5, 6);
    wait_reset_done();
    res_ready_mode = READY_HIGH;
    wait_input_empty();
    stimulus.make_workload_cu(cu);
    stimulus.send_cu(cu, 1, 0);
    wait_drained();

    // long reset, then two resets close together, then a reset while idle
    stimulus.make_workload_cu(cu);
    stimulus.send_cu(cu, 0, 0);
    reset_on_candidate(model.candidate_number + 3, 7, 60);
    wait_cycles(200);
    wait_reset_done();
    reset_after(3, 3);
    while (cycle < reset_rise_edge + 1)
      @(negedge clk);
    reset_after(1, 3);
    wait_reset_done();
    wait_input_empty();
    stimulus.make_workload_cu(cu);
    stimulus.send_cu(cu, 1, 0);
    wait_drained();
    reset_after(1, 3);
    wait_reset_done();
    wait_cycles(10);

    // reset during a configuration load, upstream resumes with the rest of it
    begin
      config_t configuration;
      configuration = reset_config();
      configuration.lambda = 250;
      for (int c = 0; c < 8; c++)
        for (int n = 0; n < 16; n++)
          configuration.bit_cost[0][c][n] = 255 - n;
      reset_on_beat(beats_taken + 20, 0, 3);
      stimulus.send_config_load(configuration, 0);
      stimulus.make_workload_cu(cu);
      stimulus.send_cu(cu, 1, 0);
      wait_reset_done();
      wait_drained();
    end

    // a beat offered through the whole reset is taken as soon as in_ready allows
    stimulus.make_workload_cu(cu);
    reset_after(1, 3);
    wait_in_reset();
    stimulus.send_cu(cu, 1, 0);
    wait_reset_done();
    wait_drained();
    $display("resets applied %0d, first beat offered through a reset taken at most %0d edges after r + 3", resets_applied,
             worst_release_to_beat);
  endtask

  task automatic test_parity();
    candidate_t cu [16];
    config_t    configuration;
    longint     expected_beats;
    configuration = reset_config();
    expected_beats = 0;

    // prediction 0 wins, so its region 0 row 0 streams with inverted parity
    for (int n = 0; n < 6; n++) begin
      int winner;
      stimulus.make_workload_cu(cu);
      winner = n == 2 ? 1 : 0;
      for (int k = 0; k < 16; k++)
        stimulus.residual_samples(k / 4 == winner ? 0 : 7, cu[k].residual);
      case (n)
        0: begin
          stimulus.send_config(8'h05, 64'd1, 1, 1);
          expected_beats += 2;
        end
        1: ;
        2: stimulus.send_config(8'h05, 64'd1, 1, 1);
        3: begin
          stimulus.send_config(8'h05, 64'd1, 1, 1);
          stimulus.send_config(8'h05, 64'd1, 0, 1);
          stimulus.send_config(8'h03, 64'd20, 0, 1);
          for (int a = 8'h80; a <= 8'h9f; a++)
            stimulus.send_config(8'(a), register_value(configuration, 8'(a)), 1'b0, 1);
          expected_beats += 2;
        end
        4: begin
          stimulus.send_config(8'h05, 64'd1, 1, 1);
          wait_input_empty();
          reset_after(2, 3);
          wait_reset_done();
        end
        default: begin
          stimulus.send_config(8'h05, 64'd1, 1, 1);
          expected_beats += 2;
        end
      endcase
      stimulus.send_cu(cu, 1, 1);
      wait_drained();
    end
    if (parity_beats != expected_beats)
      fail($sformatf("%0d residual beats flagged parity errors, expected %0d", parity_beats, expected_beats));
  endtask

  task automatic send_extreme_cu(config_t configuration, int style, int size_percent);
    candidate_t cu [16];
    stimulus.send_config_load(configuration, 1);
    stimulus.make_uniform_cu(cu, MIXED, size_percent);
    for (int k = 0; k < 16; k++)
      stimulus.residual_samples(style, cu[k].residual);
    stimulus.send_cu(cu, 1, 1);
  endtask

  task automatic test_extremes();
    candidate_t cu [16];
    config_t    configuration;
    config_t    largest;

    // largest scales, no shifts, widest tables and lambda
    largest = reset_config();
    largest.quant_ts = make_quant(4095, 0, 4095, 0);
    largest.quant_dct4 = make_quant(4095, 0, 4095, 0);
    largest.quant_dct8 = make_quant(4095, 0, 4095, 0);
    largest.lambda = 65535;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 8; c++)
        for (int n = 0; n < 16; n++)
          largest.bit_cost[p][c][n] = 255;
    send_extreme_cu(largest, 6, 50);
    send_extreme_cu(largest, 7, 100);

    // a CU whose prediction sums pass 2^32, so a 32-bit sum picks the wrong winner
    begin
      longint costs [16];
      longint sums [4];
      stimulus.send_config_load(largest, 1);
      stimulus.make_uniform_cu(cu, MIXED, 100);
      for (int k = 0; k < 16; k++) begin
        stimulus.residual_samples(k == 6 || k == 7 ? 0 : 7, cu[k].residual);
        costs[k] = evaluate_candidate(cu[k], largest).cost;
      end
      for (int p = 0; p < 4; p++)
        sums[p] = costs[4 * p] + costs[4 * p + 1] + costs[4 * p + 2] + costs[4 * p + 3];
      if (!(sums[0] >= 64'h1_0000_0000 && sums[0][31:0] < sums[1] && sums[1] < sums[0]))
        fail($sformatf("stimulus: prediction sums %0d and %0d do not exercise a 32-bit overflow", sums[0], sums[1]));
      stimulus.send_cu(cu, 1, 1);
    end

    // zero scales, largest shifts, zero lambda and tables
    configuration = reset_config();
    configuration.quant_ts = make_quant(0, 15, 4095, 15);
    configuration.quant_dct4 = make_quant(4095, 15, 0, 15);
    configuration.quant_dct8 = make_quant(1, 0, 1, 0);
    configuration.lambda = 0;
    for (int c = 0; c < 8; c++)
      for (int n = 0; n < 16; n++)
        configuration.bit_cost[1][c][n] = 0;
    send_extreme_cu(configuration, 7, 50);

    // gate thresholds at their limits
    configuration = reset_config();
    configuration.distinct_threshold = 7;
    configuration.step_threshold = 0;
    configuration.edge_threshold = 127;
    configuration.gradient_threshold4 = 4095;
    configuration.gradient_threshold8 = 131071;
    send_extreme_cu(configuration, 3, 50);
    configuration.distinct_threshold = 0;
    configuration.step_threshold = 1023;
    configuration.edge_threshold = 0;
    configuration.gradient_threshold4 = 0;
    configuration.gradient_threshold8 = 0;
    send_extreme_cu(configuration, 3, 50);

    // BDPCM with levels of +-2047 alternating along the direction
    configuration = reset_config();
    configuration.quant_ts = make_quant(4095, 0, 1, 0);
    stimulus.send_config_load(configuration, 1);
    stimulus.make_uniform_cu(cu, SCREEN, 50);
    for (int k = 0; k < 16; k++) begin
      cu[k].vertical = k % 2;
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++)
          cu[k].residual[8 * y + x] = ((cu[k].vertical ? y : x) % 2) ? -1024 : 1023;
      if (k >= 12)
        cu[k].size8 = k % 4 >= 2;
    end
    stimulus.send_cu(cu, 1, 1);

    // framing errors inside a CU and on the CU's first beat
    stimulus.send_config_load(reset_config(), 0);
    stimulus.make_workload_cu(cu);
    for (int k = 0; k < 16; k++) begin
      for (int beat = 0; beat < 16; beat++) begin
        logic [95:0] data;
        data = data_beat(cu[k], k % 4, beat, 1'b0);
        if ((k == 0 && beat == 0) || (k == 2 && beat == 3) || (k == 6 && beat == 0) || (k == 9 && beat == 15))
          data[91:84] = data[91:84] ^ (random_byte() | 8'h01);
        if (k == 4 && beat == 4)
          data[87:84] = 4'd5;
        if (k == 4 && beat == 5)
          data[87:84] = 4'd4;
        stimulus.send_beat(data);
      end
    end
    stimulus.make_workload_cu(cu);
    stimulus.send_cu(cu, 1, 1);
    wait_drained();
    if (framing_records < 5)
      fail($sformatf("stimulus: only %0d records carried the framing flag", framing_records));
  endtask

  task automatic test_random();
    stimulus.bubble_percent = 3;
    res_ready_mode = READY_RANDOM;
    res_ready_percent = random_range(20, 90);
    for (int round = 0; round < 4; round++) begin
      random_traffic(6, 1);
      if (chance(60)) begin
        while (stimulus.items.size() > random_range(100, 1400))
          @(negedge clk);
        reset_after(random_range(1, 30), random_range(3, 9));
        wait_reset_done();
      end
      wait_input_empty();
      res_ready_percent = random_range(20, 90);
    end
    begin
      candidate_t cu [16];
      stimulus.make_workload_cu(cu);
      stimulus.send_cu(cu, 1, 0);
    end
    res_ready_mode = READY_HIGH;
    wait_drained();
  endtask

  // MAIN

  initial begin
    clk = 1'b0;
    failed = 0;
    cycle = -1;
    reset_history = 8'hff;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    in_valid = 1'b0;
    in_data = '0;
    res_ready = 1'b1;
    pt_in_data = '0;
    pt_in_side = '0;
    pass_through_driven = '0;
    offering = 0;
    offer = '0;
    offer_taken = 0;
    driver_enabled = 0;
    res_ready_mode = READY_HIGH;
    res_ready_percent = 100;
    stretch_left = 0;
    stretch_level = 1;
    reset_fall_edge = -1;
    reset_rise_edge = 4;
    reset_fraction = 0.25;
    trigger_candidate = -1;
    trigger_position = 0;
    trigger_length = 3;
    trigger_beats = -1;
    beats_taken = 0;
    release_edge = -1;
    release_pending = 0;
    worst_release_to_beat = 0;
    resets_applied = 0;
    res_held = 0;
    res_held_data = '0;
    stall_cycles = 0;
    quiet_cycles = 0;
    measure = 0;
    measure_first_beat = -1;
    measure_last_record = 0;
    measure_candidates = 0;
    measure_both = 0;
    check_latency = 0;
    worst_latency = 0;
    records_seen = 0;
    residuals_seen = 0;
    framing_records = 0;
    config_records = 0;
    parity_beats = 0;
    dct_blocks_seen = 0;
    ts_blocks_seen = 0;
    model = new();
    test_name = "workload";
    seed = 1;
    period_ns = 0.909;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    stimulus = new();
    stimulus.bubble_percent = 0;
    stimulus.random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    void'(next_random());
    fork
      run_clock();
      begin
        #(600000.0 * period_ns);
        fail("run exceeded its time limit");
      end
    join_none

    // rst_n is low from time 0 and rises before edge 4, so the first beat can go at edge 7
    wait (cycle == 3);
    driver_enabled = 1;
    wait_reset_done();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "gates": test_gates();
      "config": test_config();
      "reset_position": test_reset_position();
      "reset_misc": test_reset_misc();
      "parity": test_parity();
      "extremes": test_extremes();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    if (!failed) begin
      $display("records %0d, residual beats %0d, framing-flagged %0d, configuration-flagged %0d",
               records_seen, residuals_seen, framing_records, config_records);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
