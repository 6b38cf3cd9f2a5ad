// Configuration registers and bit-cost tables written by in-band packets.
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

  localparam logic [7:0] ADDR_QUANT_TS   = 8'h00;
  localparam logic [7:0] ADDR_QUANT_DCT4 = 8'h01;
  localparam logic [7:0] ADDR_QUANT_DCT8 = 8'h02;
  localparam logic [7:0] ADDR_LAMBDA     = 8'h03;
  localparam logic [7:0] ADDR_GATE       = 8'h04;
  localparam logic [7:0] ADDR_TEST       = 8'h05;

  // {dshift, dscale, qshift, qscale}
  localparam logic [31:0] RESET_QUANT_TS   = {4'd4, 12'd64, 4'd12, 12'd1024};
  localparam logic [31:0] RESET_QUANT_DCT4 = {4'd4, 12'd512, 4'd12, 12'd128};
  localparam logic [31:0] RESET_QUANT_DCT8 = {4'd4, 12'd256, 4'd12, 12'd256};
  localparam logic [15:0] RESET_LAMBDA     = 16'd20;

  // {T_grad8, T_grad4, T_edges, T_step, T_distinct}
  localparam logic [48:0] RESET_GATE = {17'd1792, 12'd384, 7'd1, 10'd24, 3'd6};

  function automatic logic [2047:0] reset_tables();
    logic [2047:0] entries;
    for (int path = 0; path < 2; path++) begin
      for (int context_index = 0; context_index < 8; context_index++) begin
        for (int bin = 0; bin < 16; bin++) begin
          if (bin == 0) begin
            entries[8 * ((path * 8 + context_index) * 16 + bin) +: 8] = 8'(2 + 3 * context_index);
          end else begin
            entries[8 * ((path * 8 + context_index) * 16 + bin) +: 8] = 8'(16 + 10 * bin - context_index + 4 * path);
          end
        end
      end
    end
    return entries;
  endfunction

  // REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quant_ts <= RESET_QUANT_TS;
      quant_dct4 <= RESET_QUANT_DCT4;
      quant_dct8 <= RESET_QUANT_DCT8;
      lambda <= RESET_LAMBDA;
      gate_cfg <= RESET_GATE;
    end else if (cfg_write) begin
      if (cfg_addr == ADDR_QUANT_TS) begin
        quant_ts <= cfg_data[31:0];
      end
      if (cfg_addr == ADDR_QUANT_DCT4) begin
        quant_dct4 <= cfg_data[31:0];
      end
      if (cfg_addr == ADDR_QUANT_DCT8) begin
        quant_dct8 <= cfg_data[31:0];
      end
      if (cfg_addr == ADDR_LAMBDA) begin
        lambda <= cfg_data[15:0];
      end
      if (cfg_addr == ADDR_GATE) begin
        gate_cfg <= cfg_data[48:0];
      end
    end
  end

  // PARITY INJECTION

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
    end else if (cfg_write && cfg_addr == ADDR_TEST) begin
      inject_armed <= cfg_data[0];
    end else if (inject_taken) begin
      inject_armed <= 1'b0;
    end
  end

  // BIT-COST TABLES
  // The table clock runs only for table writes and while reset is asserted,
  // so that the reset values reach every entry.

  logic table_write;
  logic table_clk;

  assign table_write = cfg_write && cfg_addr[7:5] == 3'b100;

  rdo_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      tables <= reset_tables();
    end else if (table_write) begin
      tables[128 * cfg_addr[4:1] + 64 * cfg_addr[0] +: 64] <= cfg_data;
    end
  end

endmodule
