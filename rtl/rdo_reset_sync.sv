// Three-stage synchronizer for the asynchronous reset input.
module rdo_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic ready_rst_n,  // stage 2, resets the input ready flop
  output logic rst_n         // stage 3, resets the core
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // Plain flops without an asynchronous clear, since the scan flop has none
  always_ff @(posedge clk) begin
    stage1_q <= rst_async_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign ready_rst_n = stage2_q;
  assign rst_n = stage3_q;

endmodule
