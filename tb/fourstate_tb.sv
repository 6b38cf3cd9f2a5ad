// Four-state check that no control output of the block is unknown after reset.
module fourstate_tb;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [95:0]  in_data;
  logic         in_ready;
  logic         rec_valid;
  logic [47:0]  rec_data;
  logic         res_valid;
  logic [51:0]  res_data;
  logic [7:0]   scan_out;
  logic [255:0] pt_out_data;
  logic [7:0]   pt_out_side;
  integer       cycle;
  integer       errors;
  integer       records;

  bergamot_rdo dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (1'b1),
    .pt_in_data  (256'd0),
    .pt_in_side  (8'd0),
    .pt_out_data (pt_out_data),
    .pt_out_side (pt_out_side)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // CONTROL OUTPUTS
  // Every bit is checked on its own, because Icarus reported $isunknown of a
  // concatenation as true while each of its bits was known.
  task automatic check_bit(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      errors = errors + 1;
      if (errors <= 20)
        $display("FAIL cycle %0d: %s is %b", cycle, name, value);
    end
  endtask

  // Checked from the fourth edge after rst_n rises, when the core has left reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 4 && rst_n) begin
      check_bit("in_ready", in_ready);
      check_bit("rec_valid", rec_valid);
      check_bit("res_valid", res_valid);
      for (integer i = 0; i < 8; i = i + 1) begin
        check_bit($sformatf("scan_out[%0d]", i), scan_out[i]);
        check_bit($sformatf("pt_out_side[%0d]", i), pt_out_side[i]);
      end
      if (rec_valid === 1'b1) begin
        records = records + 1;
        if (^rec_data === 1'bx) begin
          errors = errors + 1;
          $display("FAIL cycle %0d: record unknown %h", cycle, rec_data);
        end
      end
    end
  end

  // WATCHDOG
  // An unknown in_ready stalls the stimulus, so the run ends here instead.
  initial begin
    #10000;
    $display("FOURSTATE FAIL: timed out after %0d cycles, %0d records, %0d errors", cycle, records, errors);
    $finish;
  end

  // STIMULUS
  // One CU from the first cycle after reset, before any configuration
  initial begin
    errors = 0;
    records = 0;
    cycle = -100;
`ifdef FOURSTATE_SKIP_RESET
    rst_n = 1'b1;
`else
    rst_n = 1'b0;
`endif
    in_valid = 1'b0;
    in_data = 96'd0;
    repeat (3) @(posedge clk);
    #0.5 rst_n = 1'b1;
    cycle = 0;
    for (integer candidate = 0; candidate < 16; candidate = candidate + 1) begin
      for (integer beat = 0; beat < 16; beat = beat + 1) begin
        @(negedge clk);
        in_valid = 1'b1;
        for (integer i = 0; i < 4; i = i + 1) begin
          in_data[11 * i +: 11] = 11'(beat * 7 - i * 13 + candidate);
          in_data[44 + 10 * i +: 10] = 10'((i < 2) ? 100 : 700);
        end
        in_data[95:84] = {1'b0, 1'b1, 1'b0, candidate[0], candidate[3:2], candidate[1:0], beat[3:0]};
        @(posedge clk);
        while (in_ready !== 1'b1) @(posedge clk);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (400) @(posedge clk);
    if (records != 16) begin
      errors = errors + 1;
      $display("FAIL %0d records, expected 16", records);
    end
    if (errors == 0)
      $display("FOURSTATE PASS: %0d records, no control output unknown", records);
    else
      $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
