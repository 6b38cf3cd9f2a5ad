// Negative case for the DCT path's check that no part lands while the second
// group of an 8x8 column waits for its lanes. With PART_OVERLAP defined the
// bench forces two 8x8 operands in consecutive cycles, which the column read
// never issues, and the assertion must fire; without it the same reset and
// idle cycles must pass.
`timescale 1ns/1ps
module dct_part_overlap_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  rdo_dct_path dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .beat_valid     (1'b0),
    .beat_residual  (44'd0),
    .beat_index     (4'd0),
    .beat_size      (1'b0),
    .beat_seq       (2'd0),
    .quant_dct4     (32'd0),
    .quant_dct8     (32'd0),
    .gate_valid     (1'b0),
    .gate_seq       (2'd0),
    .gate_dct_live  (4'd0),
    .dct_slot_free  (2'b11),
    .transpose_free (),
    .dct_wr_valid   (),
    .dct_wr_slot    (),
    .dct_wr_x       (),
    .dct_wr_y0      (),
    .dct_wr_bins    (),
    .dct_done_valid (),
    .dct_done_seq   (),
    .dct_dist_valid (),
    .dct_dist_seq   (),
    .dct_dist       ()
  );

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
`ifdef PART_OVERLAP
    force dut.operand_size = 1'b1;
    force dut.operand_valid = 1'b1;
    repeat (2) @(posedge clk);
    release dut.operand_valid;
    release dut.operand_size;
`endif
    repeat (6) @(posedge clk);
    $display("DCT_PART_OVERLAP DONE");
    $finish;
  end
endmodule
