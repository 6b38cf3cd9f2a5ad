package rdo_model_pkg;

  // TYPES

  typedef struct {
    longint quant_scale;
    longint quant_shift;
    longint dequant_scale;
    longint dequant_shift;
  } quant_t;

  typedef struct {
    quant_t quant_ts;
    quant_t quant_dct4;
    quant_t quant_dct8;
    longint lambda;
    longint distinct_threshold;    // T_distinct
    longint step_threshold;        // T_step
    longint edge_threshold;        // T_edges
    longint gradient_threshold4;   // T_grad4
    longint gradient_threshold8;   // T_grad8
    bit     parity_armed;
    int     bit_cost [2][8][16];   // path, context, bin
  } config_t;

  typedef struct {
    int residual [64];             // index 8 * y + x
    int sample [64];
    int prediction;
    bit size8;
    bit vertical;
  } candidate_t;

  typedef struct {
    longint gradient;
    longint edges;
    longint distinct;
    bit     ts_live;
    bit     dct_live;
    longint ts_distortion;
    longint ts_rate;
    longint ts_cost;
    longint dct_distortion;
    longint dct_rate;
    longint dct_cost;
    bit     dct_chosen;
    longint cost;
  } block_result_t;

  typedef struct {
    int            block_count;
    block_result_t block [4];
    longint        cost;
    logic [3:0]    modes;
    bit            both_paths;
  } candidate_result_t;

  localparam int PATH_TS = 0;
  localparam int PATH_DCT = 1;
  localparam int SET_REOPEN_BEATS = 5;  // output queue of two words and the output register

  // ARITHMETIC

  function automatic longint round_shift(longint value, longint shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint minimum(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint quant_level(longint value, quant_t quant);
    longint level;
    level = minimum(2047, round_shift(magnitude(value) * quant.quant_scale, quant.quant_shift));
    return value < 0 ? -level : level;
  endfunction

  function automatic longint dequant(longint level, quant_t quant);
    longint value;
    value = round_shift(magnitude(level) * quant.dequant_scale, quant.dequant_shift);
    return level < 0 ? -value : value;
  endfunction

  function automatic int dct_matrix(int size, int row, int column);
    int rows4 [4][4] = '{
      '{64,  64,  64,  64},
      '{83,  36, -36, -83},
      '{64, -64, -64,  64},
      '{36, -83,  83, -36}
    };
    int rows8 [8][8] = '{
      '{64,  64,  64,  64,  64,  64,  64,  64},
      '{89,  75,  50,  18, -18, -50, -75, -89},
      '{83,  36, -36, -83, -83, -36,  36,  83},
      '{75, -18, -89, -50,  50,  89,  18, -75},
      '{64, -64, -64,  64,  64, -64, -64,  64},
      '{50, -89,  18,  75, -75, -18,  89, -50},
      '{36, -83,  83, -36, -36,  83, -83,  36},
      '{18, -50,  75, -89,  89, -75,  50, -18}
    };
    return size == 4 ? rows4[row][column] : rows8[row][column];
  endfunction

  // TRANSFORM BLOCK GEOMETRY

  function automatic int block_size(bit size8);
    return size8 ? 8 : 4;
  endfunction

  function automatic int block_x0(bit size8, int block);
    return size8 ? 0 : 4 * (block % 2);
  endfunction

  function automatic int block_y0(bit size8, int block);
    return size8 ? 0 : 4 * (block / 2);
  endfunction

  // STATISTICS AND GATE

  function automatic void block_statistics(candidate_t candidate, config_t configuration, int block,
                                           output longint gradient, output longint edges,
                                           output longint distinct);
    /* verilator no_inline_task */
    int n;
    int x0;
    int y0;
    int seen [8];
    int seen_count;
    n = block_size(candidate.size8);
    x0 = block_x0(candidate.size8, block);
    y0 = block_y0(candidate.size8, block);
    gradient = 0;
    edges = 0;
    seen_count = 0;
    for (int y = 0; y < n; y++) begin
      for (int x = 0; x < n; x++) begin
        longint sample;
        longint step;
        bit     found;
        sample = candidate.sample[8 * (y0 + y) + x0 + x];
        if (x > 0) begin
          step = magnitude(sample - candidate.sample[8 * (y0 + y) + x0 + x - 1]);
          gradient += step;
          if (step > configuration.step_threshold)
            edges++;
        end
        if (y > 0) begin
          step = magnitude(sample - candidate.sample[8 * (y0 + y - 1) + x0 + x]);
          gradient += step;
          if (step > configuration.step_threshold)
            edges++;
        end
        found = 0;
        for (int i = 0; i < seen_count; i++)
          if (seen[i] == sample)
            found = 1;
        if (!found && seen_count < 8) begin
          seen[seen_count] = int'(sample);
          seen_count++;
        end
      end
    end
    distinct = seen_count;
  endfunction

  function automatic void block_gate(candidate_t candidate, config_t configuration, longint gradient,
                                     longint edges, longint distinct,
                                     output bit ts_live, output bit dct_live);
    /* verilator no_inline_task */
    longint gradient_threshold;
    gradient_threshold = candidate.size8 ? configuration.gradient_threshold8 : configuration.gradient_threshold4;
    if (candidate.prediction == 3) begin
      ts_live = 1;
      dct_live = 0;
    end else if (distinct <= configuration.distinct_threshold) begin
      ts_live = 1;
      dct_live = 0;
    end else if (edges < configuration.edge_threshold && gradient <= gradient_threshold) begin
      ts_live = 0;
      dct_live = 1;
    end else begin
      ts_live = 1;
      dct_live = 1;
    end
  endfunction

  // TRANSFORM-SKIP PATH

  // BDPCM codes the level difference along its direction and recovers each
  // level as the exact running sum of the differences, the lossless form of
  // input differencing (Decorrelating Transforms for Low-Power Digital
  // Filters, Sections II-A and II-D).
  function automatic void ts_block(candidate_t candidate, config_t configuration, int block,
                                   output longint distortion, output longint coded [64]);
    /* verilator no_inline_task */
    int     n;
    int     x0;
    int     y0;
    longint level [64];
    longint recovered [64];
    bit     bdpcm;
    n = block_size(candidate.size8);
    x0 = block_x0(candidate.size8, block);
    y0 = block_y0(candidate.size8, block);
    bdpcm = candidate.prediction == 3;

    // levels
    for (int y = 0; y < n; y++)
      for (int x = 0; x < n; x++)
        level[n * y + x] = quant_level(candidate.residual[8 * (y0 + y) + x0 + x], configuration.quant_ts);

    // coded values
    for (int i = 0; i < 64; i++)
      coded[i] = 0;
    for (int y = 0; y < n; y++) begin
      for (int x = 0; x < n; x++) begin
        longint previous;
        previous = 0;
        if (bdpcm && !candidate.vertical && x > 0)
          previous = level[n * y + x - 1];
        if (bdpcm && candidate.vertical && y > 0)
          previous = level[n * (y - 1) + x];
        coded[n * y + x] = level[n * y + x] - previous;
      end
    end

    // running sum
    for (int y = 0; y < n; y++) begin
      for (int x = 0; x < n; x++) begin
        longint previous;
        previous = 0;
        if (bdpcm && !candidate.vertical && x > 0)
          previous = recovered[n * y + x - 1];
        if (bdpcm && candidate.vertical && y > 0)
          previous = recovered[n * (y - 1) + x];
        recovered[n * y + x] = previous + coded[n * y + x];
      end
    end

    // distortion
    distortion = 0;
    for (int y = 0; y < n; y++) begin
      for (int x = 0; x < n; x++) begin
        longint error;
        error = candidate.residual[8 * (y0 + y) + x0 + x] - dequant(recovered[n * y + x], configuration.quant_ts);
        error = minimum(magnitude(error), 4095);
        distortion += error * error;
      end
    end
  endfunction

  // DCT PATH

  function automatic void dct_block(candidate_t candidate, config_t configuration, int block,
                                    output longint distortion, output longint coded [64]);
    /* verilator no_inline_task */
    int     n;
    int     x0;
    int     y0;
    longint row [64];          // index n * y + k
    longint coefficient [64];  // index n * m + k
    quant_t quant;
    longint sum;
    n = block_size(candidate.size8);
    x0 = block_x0(candidate.size8, block);
    y0 = block_y0(candidate.size8, block);
    quant = candidate.size8 ? configuration.quant_dct8 : configuration.quant_dct4;

    // rows
    for (int y = 0; y < n; y++) begin
      for (int k = 0; k < n; k++) begin
        sum = 0;
        for (int x = 0; x < n; x++)
          sum += longint'(dct_matrix(n, k, x)) * candidate.residual[8 * (y0 + y) + x0 + x];
        row[n * y + k] = round_shift(sum, n == 4 ? 3 : 5);
      end
    end

    // columns
    for (int k = 0; k < n; k++) begin
      for (int m = 0; m < n; m++) begin
        sum = 0;
        for (int y = 0; y < n; y++)
          sum += longint'(dct_matrix(n, m, y)) * row[n * y + k];
        coefficient[n * m + k] = round_shift(sum, 8);
      end
    end

    // levels and distortion
    for (int i = 0; i < 64; i++)
      coded[i] = 0;
    sum = 0;
    for (int i = 0; i < n * n; i++) begin
      longint error;
      coded[i] = quant_level(coefficient[i], quant);
      error = coefficient[i] - dequant(coded[i], quant);
      error = minimum(magnitude(error), 16383);
      sum += error * error;
    end
    distortion = round_shift(sum, n == 4 ? 6 : 4);
  endfunction

  // RATE

  function automatic longint block_rate(config_t configuration, int path, int n, longint coded [64]);
    /* verilator no_inline_task */
    longint rate;
    rate = 0;
    for (int y = 0; y < n; y++) begin
      for (int x = 0; x < n; x++) begin
        longint a;
        longint b;
        longint context_index;
        longint bin;
        a = 0;
        b = 0;
        if (path == PATH_TS) begin
          if (x > 0)
            a = coded[n * y + x - 1];
          if (y > 0)
            b = coded[n * (y - 1) + x];
        end else begin
          if (x < n - 1)
            a = coded[n * y + x + 1];
          if (y < n - 1)
            b = coded[n * (y + 1) + x];
        end
        context_index = minimum(7, minimum(magnitude(a), 4) + minimum(magnitude(b), 4));
        bin = minimum(magnitude(coded[n * y + x]), 15);
        rate += configuration.bit_cost[path][context_index][bin];
      end
    end
    return rate;
  endfunction

  // CANDIDATE AND CU

  function automatic candidate_result_t evaluate_candidate(candidate_t candidate, config_t configuration);
    /* verilator no_inline_task */
    candidate_result_t result;
    longint            ts_coded [64];
    longint            dct_coded [64];
    int                n;
    n = block_size(candidate.size8);
    result.block_count = candidate.size8 ? 1 : 4;
    result.cost = 0;
    result.modes = 4'b0000;
    result.both_paths = 0;
    for (int t = 0; t < 4; t++)
      result.block[t] = '{default: 0};
    for (int t = 0; t < result.block_count; t++) begin
      block_result_t b;
      block_statistics(candidate, configuration, t, b.gradient, b.edges, b.distinct);
      block_gate(candidate, configuration, b.gradient, b.edges, b.distinct, b.ts_live, b.dct_live);
      ts_block(candidate, configuration, t, b.ts_distortion, ts_coded);
      dct_block(candidate, configuration, t, b.dct_distortion, dct_coded);
      b.ts_rate = block_rate(configuration, PATH_TS, n, ts_coded);
      b.dct_rate = block_rate(configuration, PATH_DCT, n, dct_coded);
      b.ts_cost = b.ts_distortion + round_shift(configuration.lambda * b.ts_rate, 4);
      b.dct_cost = b.dct_distortion + round_shift(configuration.lambda * b.dct_rate, 4);
      b.dct_chosen = b.dct_live && (!b.ts_live || b.dct_cost < b.ts_cost);
      b.cost = b.dct_chosen ? b.dct_cost : b.ts_cost;
      result.block[t] = b;
      result.cost += b.cost;
      result.modes[t] = b.dct_chosen;
      if (b.ts_live && b.dct_live)
        result.both_paths = 1;
    end
    return result;
  endfunction

  // Candidate k of a CU has prediction k / 4; ties go to the lower prediction.
  function automatic int cu_winner(longint costs [16]);
    /* verilator no_inline_task */
    longint best;
    int     winner;
    best = 0;
    winner = 0;
    for (int p = 0; p < 4; p++) begin
      longint sum;
      sum = costs[4 * p] + costs[4 * p + 1] + costs[4 * p + 2] + costs[4 * p + 3];
      if (p == 0 || sum < best) begin
        best = sum;
        winner = p;
      end
    end
    return winner;
  endfunction

  // CONFIGURATION REGISTERS

  function automatic quant_t make_quant(longint quant_scale, longint quant_shift,
                                        longint dequant_scale, longint dequant_shift);
    quant_t quant;
    quant.quant_scale = quant_scale;
    quant.quant_shift = quant_shift;
    quant.dequant_scale = dequant_scale;
    quant.dequant_shift = dequant_shift;
    return quant;
  endfunction

  function automatic config_t reset_config();
    /* verilator no_inline_task */
    config_t configuration;
    configuration.quant_ts = make_quant(1024, 12, 64, 4);
    configuration.quant_dct4 = make_quant(128, 12, 512, 4);
    configuration.quant_dct8 = make_quant(256, 12, 256, 4);
    configuration.lambda = 20;
    configuration.distinct_threshold = 6;
    configuration.step_threshold = 24;
    configuration.edge_threshold = 1;
    configuration.gradient_threshold4 = 384;
    configuration.gradient_threshold8 = 1792;
    configuration.parity_armed = 0;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 8; c++)
        for (int n = 0; n < 16; n++)
          configuration.bit_cost[p][c][n] = n == 0 ? 2 + 3 * c : 16 + 10 * n - c + 4 * p;
    return configuration;
  endfunction

  function automatic quant_t decode_quant(logic [63:0] data);
    return make_quant(data[11:0], data[15:12], data[27:16], data[31:28]);
  endfunction

  function automatic logic [63:0] encode_quant(quant_t quant);
    logic [63:0] data;
    data = '0;
    data[11:0] = quant.quant_scale[11:0];
    data[15:12] = quant.quant_shift[3:0];
    data[27:16] = quant.dequant_scale[11:0];
    data[31:28] = quant.dequant_shift[3:0];
    return data;
  endfunction

  function automatic config_t write_register(config_t configuration, logic [7:0] address, logic [63:0] data);
    /* verilator no_inline_task */
    case (address) inside
      8'h00: configuration.quant_ts = decode_quant(data);
      8'h01: configuration.quant_dct4 = decode_quant(data);
      8'h02: configuration.quant_dct8 = decode_quant(data);
      8'h03: configuration.lambda = data[15:0];
      8'h04: begin
        configuration.distinct_threshold = data[2:0];
        configuration.step_threshold = data[12:3];
        configuration.edge_threshold = data[19:13];
        configuration.gradient_threshold4 = data[31:20];
        configuration.gradient_threshold8 = data[48:32];
      end
      8'h05: configuration.parity_armed = data[0];
      [8'h80:8'h9f]: begin
        for (int j = 0; j < 8; j++)
          configuration.bit_cost[address[4]][address[3:1]][8 * address[0] + j] = data[8 * j +: 8];
      end
      default: ;
    endcase
    return configuration;
  endfunction

  function automatic logic [63:0] register_value(config_t configuration, logic [7:0] address);
    /* verilator no_inline_task */
    logic [63:0] data;
    data = '0;
    case (address) inside
      8'h00: data = encode_quant(configuration.quant_ts);
      8'h01: data = encode_quant(configuration.quant_dct4);
      8'h02: data = encode_quant(configuration.quant_dct8);
      8'h03: data[15:0] = configuration.lambda[15:0];
      8'h04: begin
        data[2:0] = configuration.distinct_threshold[2:0];
        data[12:3] = configuration.step_threshold[9:0];
        data[19:13] = configuration.edge_threshold[6:0];
        data[31:20] = configuration.gradient_threshold4[11:0];
        data[48:32] = configuration.gradient_threshold8[16:0];
      end
      8'h05: data[0] = configuration.parity_armed;
      [8'h80:8'h9f]: begin
        for (int j = 0; j < 8; j++)
          data[8 * j +: 8] = configuration.bit_cost[address[4]][address[3:1]][8 * address[0] + j];
      end
      default: ;
    endcase
    return data;
  endfunction

  // BEATS AND RECORDS

  function automatic logic [95:0] data_beat(candidate_t candidate, int region, int beat, bit last_cu);
    /* verilator no_inline_task */
    logic [95:0] data;
    int          y;
    int          x;
    data = '0;
    y = beat / 2;
    x = 4 * (beat % 2);
    for (int i = 0; i < 4; i++) begin
      data[11 * i +: 11] = 11'(candidate.residual[8 * y + x + i]);
      data[44 + 10 * i +: 10] = 10'(candidate.sample[8 * y + x + i]);
    end
    data[87:84] = 4'(beat);
    data[89:88] = 2'(region);
    data[91:90] = 2'(candidate.prediction);
    data[92] = candidate.size8;
    data[93] = candidate.vertical;
    data[94] = last_cu;
    data[95] = 1'b0;
    return data;
  endfunction

  function automatic logic [95:0] config_beat(logic [7:0] address, logic [63:0] value, bit start);
    /* verilator no_inline_task */
    logic [95:0] data;
    data = '0;
    data[63:0] = value;
    data[91:84] = address;
    data[94] = start;
    data[95] = 1'b1;
    return data;
  endfunction

  function automatic logic [47:0] make_record(candidate_result_t result, candidate_t candidate, int region,
                                              bit cu_end, int winner, bit framing_flag, bit config_flag);
    /* verilator no_inline_task */
    logic [47:0] record;
    record = '0;
    record[31:0] = result.cost[31:0];
    record[35:32] = result.modes;
    record[36] = candidate.size8;
    record[38:37] = 2'(region);
    record[40:39] = 2'(candidate.prediction);
    record[41] = cu_end;
    record[43:42] = cu_end ? 2'(winner) : 2'b00;
    record[44] = framing_flag;
    record[45] = config_flag;
    record[46] = result.both_paths;
    record[47] = candidate.prediction == 3 ? candidate.vertical : 1'b0;
    return record;
  endfunction

  // STREAM MODEL

  typedef enum int {
    BEAT_TAKEN,
    BEAT_DROPPED,
    CONFIG_APPLIED,
    CONFIG_DROPPED
  } beat_kind_t;

  typedef struct {
    beat_kind_t kind;
    bit         framing_event;
    bit         candidate_start;
    bit         candidate_done;
    bit         cu_start;
    int         set_index;
    bit         taken_while_closed;   // a beat past the input buffer's two while the CU's set is closed
    int         candidate_number;
    int         beat;
  } beat_outcome_t;

  typedef struct {
    logic [47:0]       data;
    int                candidate_number;
    int                cu_number;
    bit                cu_end;
    longint            last_beat_cycle;
    candidate_t        candidate;
    candidate_result_t result;
  } expected_record_t;

  typedef struct {
    logic [51:0] data;
    int          cu_number;
    int          set_index;
    int          beat;
  } expected_residual_t;

  // One filling of a tile-buffer set, from opening to the end of its drain.
  class tile_fill;
    int set_index;
    int members [$];
    bit closed;
    int outstanding;    // residual beats not yet drained

    function new(int index);
      set_index = index;
      closed = 0;
      outstanding = 0;
    endfunction
  endclass

  class rdo_stream_model;
    config_t            configuration;
    bit                 hunting;
    int                 expected_prediction;
    int                 expected_region;
    int                 expected_beat;
    bit                 after_applied_config;
    bit                 framing_flag;
    bit                 config_flag;
    candidate_t         current;
    bit                 cu_last;
    longint             cu_costs [16];
    candidate_t         cu_candidates [16];
    bit                 parity_flip [16][8];
    int                 cu_number;
    int                 candidate_number;
    int                 next_set;
    tile_fill           fills [$];           // oldest first; a set drains before it fills again
    tile_fill           cu_fill;
    bit                 cu_end_sent [int];
    expected_record_t   records [$];
    expected_residual_t residuals [$];

    function new();
      candidate_number = 0;
      cu_number = 0;
      reset();
    endfunction

    // Numbers keep counting across a reset so that messages stay unique.
    function void reset();
      configuration = reset_config();
      hunting = 1;
      expected_prediction = 0;
      expected_region = 0;
      expected_beat = 0;
      after_applied_config = 0;
      framing_flag = 0;
      config_flag = 0;
      cu_last = 0;
      next_set = 0;
      fills.delete();
      cu_fill = null;
      records.delete();
      residuals.delete();
    endfunction

    function bit at_cu_boundary();
      return expected_prediction == 0 && expected_region == 0 && expected_beat == 0;
    endfunction

    // An older fill of the same set has not drained yet.
    // A set opens again once its last word has been read, with at most
    // reopen_beats of its residual beats still queued for the link.
    function bit fill_waiting(tile_fill fill, int reopen_beats);
      foreach (fills[i]) begin
        if (fills[i] == fill)
          return 0;
        if (fills[i].set_index == fill.set_index)
          return fills[i].outstanding > reopen_beats;
      end
      return 0;
    endfunction

    // True while the input may rightly hold in_ready low for a closed set: the next
    // data beat starts a CU whose set is closed, or the current CU still waits for it.
    function bit input_blocked();
      if (at_cu_boundary() && !hunting) begin
        if (fills.size() > 0 && !fills[$].closed)
          return 0;
        foreach (fills[i])
          if (fills[i].set_index == next_set)
            return 1;
        return 0;
      end
      return cu_fill != null && fill_waiting(cu_fill, 0);
    endfunction

    function beat_outcome_t take_beat(logic [95:0] data, longint cycle);
      beat_outcome_t outcome;
      outcome.kind = BEAT_TAKEN;
      outcome.framing_event = 0;
      outcome.candidate_start = 0;
      outcome.candidate_done = 0;
      outcome.cu_start = 0;
      outcome.set_index = -1;
      outcome.taken_while_closed = 0;
      outcome.candidate_number = -1;
      outcome.beat = -1;

      // configuration beats
      if (data[95]) begin
        if ((data[94] && at_cu_boundary()) || (!data[94] && after_applied_config)) begin
          configuration = write_register(configuration, data[91:84], data[63:0]);
          after_applied_config = 1;
          outcome.kind = CONFIG_APPLIED;
        end else begin
          config_flag = 1;
          after_applied_config = 0;
          outcome.kind = CONFIG_DROPPED;
        end
        return outcome;
      end

      // framing
      after_applied_config = 0;
      if (hunting) begin
        if (data[91:90] != 0 || data[89:88] != 0 || data[87:84] != 0) begin
          framing_flag = 1;
          outcome.kind = BEAT_DROPPED;
          outcome.framing_event = 1;
          return outcome;
        end
        hunting = 0;
      end else if (data[91:90] != expected_prediction || data[89:88] != expected_region
                   || data[87:84] != expected_beat) begin
        framing_flag = 1;
        outcome.framing_event = 1;
      end

      // first beat of a CU and of a candidate
      if (at_cu_boundary()) begin
        cu_last = data[94];
        if (fills.size() == 0 || fills[$].closed) begin
          cu_fill = new(next_set);
          fills.push_back(cu_fill);
          next_set ^= 1;
        end else begin
          cu_fill = fills[$];
        end
        outcome.cu_start = 1;
        outcome.set_index = cu_fill.set_index;
        cu_fill.members.push_back(cu_number);
        cu_fill.outstanding += 64;
        if (cu_last || cu_fill.members.size() == 2)
          cu_fill.closed = 1;
        for (int k = 0; k < 16; k++)
          for (int y = 0; y < 8; y++)
            parity_flip[k][y] = 0;
      end
      if (expected_beat == 0) begin
        current.prediction = expected_prediction;
        current.size8 = data[92];
        current.vertical = expected_prediction == 3 ? data[93] : 1'b0;
        outcome.candidate_start = 1;
      end
      outcome.candidate_number = candidate_number;
      outcome.beat = expected_beat;
      if (expected_prediction == 0 && expected_region == 0 && expected_beat >= 2 && fill_waiting(cu_fill, SET_REOPEN_BEATS))
        outcome.taken_while_closed = 1;

      // samples
      for (int i = 0; i < 4; i++) begin
        int position;
        position = 8 * (expected_beat / 2) + 4 * (expected_beat % 2) + i;
        current.residual[position] = $signed(data[11 * i +: 11]);
        current.sample[position] = data[44 + 10 * i +: 10];
      end

      // tile-buffer word
      if (expected_beat % 2 == 1 && configuration.parity_armed) begin
        parity_flip[4 * expected_prediction + expected_region][expected_beat / 2] = 1;
        configuration.parity_armed = 0;
      end

      // candidate complete
      if (expected_beat == 15) begin
        finish_candidate(cycle);
        outcome.candidate_done = 1;
      end
      advance();
      return outcome;
    endfunction

    function void advance();
      expected_beat++;
      if (expected_beat == 16) begin
        expected_beat = 0;
        expected_region++;
        if (expected_region == 4) begin
          expected_region = 0;
          expected_prediction++;
          if (expected_prediction == 4)
            expected_prediction = 0;
        end
      end
    endfunction

    function void finish_candidate(longint cycle);
      expected_record_t  record;
      candidate_result_t result;
      int                index;
      bit                cu_end;
      int                winner;
      index = 4 * expected_prediction + expected_region;
      result = evaluate_candidate(current, configuration);
      cu_costs[index] = result.cost;
      cu_candidates[index] = current;
      cu_end = index == 15;
      winner = cu_end ? cu_winner(cu_costs) : 0;
      record.data = make_record(result, current, expected_region, cu_end, winner, framing_flag, config_flag);
      record.candidate_number = candidate_number;
      record.cu_number = cu_number;
      record.cu_end = cu_end;
      record.last_beat_cycle = cycle;
      record.candidate = current;
      record.result = result;
      records.push_back(record);
      framing_flag = 0;
      config_flag = 0;
      candidate_number++;
      if (cu_end) begin
        push_winner(winner);
        cu_number++;
      end
    endfunction

    function void push_winner(int winner);
      for (int beat = 0; beat < 64; beat++) begin
        expected_residual_t residual;
        int                 region;
        int                 row;
        int                 x0;
        candidate_t         candidate;
        region = beat / 16;
        row = (beat % 16) / 2;
        x0 = 4 * (beat % 2);
        candidate = cu_candidates[4 * winner + region];
        residual.data = '0;
        for (int i = 0; i < 4; i++) begin
          residual.data[11 * i +: 11] = 11'(candidate.residual[8 * row + x0 + i]);
          residual.data[44 + i] = parity_flip[4 * winner + region][row];
        end
        residual.data[49:48] = 2'(winner);
        residual.data[50] = beat == 0;
        residual.data[51] = beat == 63;
        residual.cu_number = cu_number;
        residual.set_index = cu_fill.set_index;
        residual.beat = beat;
        residuals.push_back(residual);
      end
    endfunction

    // The oldest fill drains once it is closed and each CU in it has its CU-end record out.
    function bit drain_allowed();
      if (fills.size() == 0 || !fills[0].closed)
        return 0;
      foreach (fills[0].members[i])
        if (!cu_end_sent.exists(fills[0].members[i]))
          return 0;
      return 1;
    endfunction

    function void residual_sent();
      void'(residuals.pop_front());
      fills[0].outstanding--;
      if (fills[0].outstanding == 0)
        void'(fills.pop_front());
    endfunction
  endclass

endpackage
