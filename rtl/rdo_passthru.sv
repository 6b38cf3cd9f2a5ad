// Pass-through bus register between the north and south edges.
module rdo_passthru (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic [7:0]   in_side,
  output logic [255:0] out_data,
  output logic [7:0]   out_side
);

  // No reset, so the bus keeps running through a reset
  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_side <= in_side;
  end

endmodule
