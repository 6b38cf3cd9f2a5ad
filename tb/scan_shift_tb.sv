// Shift testbench that pushes a pseudo-random pattern through every scan chain of the gate netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int MaxCycles = 65536;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;

  int unsigned length [Chains];
  bit          inverting [Chains];
  bit          pattern [Chains][MaxCycles];
  int unsigned checked [Chains];
  int unsigned wrong [Chains];
  int          first_wrong [Chains];
  int unsigned cycles;
  int unsigned state;
  int unsigned value;
  int          failures;

  // The functional inputs stay at zero. Only the chains are exercised.
  bergamot_rdo dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (1'b0),
    .in_data     (96'd0),
    .in_ready    (),
    .rec_valid   (),
    .rec_data    (),
    .res_valid   (),
    .res_data    (),
    .res_ready   (1'b0),
    .pt_in_data  (256'd0),
    .pt_in_side  (8'd0),
    .pt_out_data (),
    .pt_out_side ()
  );

  // SHIFT CLOCK, 100 MHz
  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    failures = 0;

    // CHAIN TABLE
    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL shift chain %0d: no +length%0d argument", chain, chain);
        failures++;
        value = 0;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverting%0d=%%d", chain), value)) begin
        $display("FAIL shift chain %0d: no +inverting%0d argument", chain, chain);
        failures++;
        value = 0;
      end
      inverting[chain] = value[0];
      if (2 * length[chain] + 16 > cycles) begin
        cycles = 2 * length[chain] + 16;
      end
    end
    if (cycles > MaxCycles) begin
      $display("FAIL shift: chains of %0d cycles exceed the pattern store", cycles / 2);
      $fatal(1);
    end

    // PATTERN
    // A 32-bit xorshift per chain, seeded apart so no two chains carry the same bits
    for (int chain = 0; chain < Chains; chain++) begin
      state = 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // SHIFT
    // Inputs change and outputs are sampled on the falling edge, halfway
    // between the capturing edges.
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverting[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // RESULT
    for (int chain = 0; chain < Chains; chain++) begin
      if (length[chain] == 0) begin
        failures++;
      end else if (wrong[chain] != 0) begin
        failures++;
        $display("FAIL shift chain %0d: %0d of %0d bits wrong after %0d cycles, first at cycle %0d",
                 chain, wrong[chain], checked[chain], length[chain], first_wrong[chain]);
      end else begin
        $display("PASS shift chain %0d: %0d bits through %0d flops, %0s",
                 chain, checked[chain], length[chain], inverting[chain] ? "inverting" : "not inverting");
      end
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d chains", failures);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", Chains);
    $finish;
  end

endmodule
