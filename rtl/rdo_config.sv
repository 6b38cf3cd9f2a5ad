// Configuration registers and bit-cost tables.
module rdo_config (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [63:0]   cfg_data,
  input  logic          inject_taken,
  output logic [31:0]   quant_ts,
  output logic [31:0]   quant_dct4,
  output logic [31:0]   quant_dct8,
  output logic [15:0]   lambda,
  output logic [48:0]   gate_cfg,
  output logic          inject_armed,
  output logic [2047:0] tables
);

  localparam logic [31:0] QUANT_TS_RESET = {4'd4, 12'd64, 4'd12, 12'd1024};
  localparam logic [31:0] QUANT_DCT4_RESET = {4'd4, 12'd512, 4'd12, 12'd128};
  localparam logic [31:0] QUANT_DCT8_RESET = {4'd4, 12'd256, 4'd12, 12'd256};
  localparam logic [15:0] LAMBDA_RESET = 16'd20;
  localparam logic [48:0] GATE_RESET = {17'd1792, 12'd384, 7'd1, 10'd24, 3'd6};

  // Entry (path, context, bin) at byte 128 * path + 16 * context + bin
  function automatic logic [2047:0] table_reset();
    logic [2047:0] entries;
    for (int path = 0; path < 2; path++) begin
      for (int context_index = 0; context_index < 8; context_index++) begin
        for (int bin = 0; bin < 16; bin++) begin
          entries[8 * (128 * path + 16 * context_index + bin) +: 8] = 8'(bin == 0 ? 2 + 3 * context_index : 16 + 10 * bin - context_index + 4 * path);
        end
      end
    end
    return entries;
  endfunction

  localparam logic [2047:0] TABLE_RESET = table_reset();

  // REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quant_ts <= QUANT_TS_RESET;
      quant_dct4 <= QUANT_DCT4_RESET;
      quant_dct8 <= QUANT_DCT8_RESET;
      lambda <= LAMBDA_RESET;
      gate_cfg <= GATE_RESET;
      inject_armed <= 1'b0;
    end else begin
      if (cfg_write && cfg_addr == 8'h00) begin
        quant_ts <= cfg_data[31:0];
      end
      if (cfg_write && cfg_addr == 8'h01) begin
        quant_dct4 <= cfg_data[31:0];
      end
      if (cfg_write && cfg_addr == 8'h02) begin
        quant_dct8 <= cfg_data[31:0];
      end
      if (cfg_write && cfg_addr == 8'h03) begin
        lambda <= cfg_data[15:0];
      end
      if (cfg_write && cfg_addr == 8'h04) begin
        gate_cfg <= cfg_data[48:0];
      end
      if (cfg_write && cfg_addr == 8'h05) begin
        inject_armed <= cfg_data[0];
      end else if (inject_taken) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // BIT-COST TABLES

  // One gate per 64-bit word, so a word's flops need no load enable
  for (genvar word = 0; word < 32; word++) begin : g_word
    logic        word_clk;
    logic [63:0] entries;

    rdo_clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((cfg_write & (cfg_addr == 8'(8'h80 + word))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        entries <= TABLE_RESET[64*word +: 64];
      end else begin
        entries <= cfg_data;
      end
    end

    assign tables[64*word +: 64] = entries;
  end

endmodule
