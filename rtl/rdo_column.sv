// Column of three abutted block copies, one per color plane, north to south.
module rdo_column (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  input  logic [2:0]   in_valid,
  input  logic [287:0] in_data,
  output logic [2:0]   in_ready,
  output logic [2:0]   rec_valid,
  output logic [143:0] rec_data,
  output logic [2:0]   res_valid,
  output logic [155:0] res_data,
  input  logic [2:0]   res_ready,
  input  logic [255:0] pt_in_data,
  input  logic [7:0]   pt_in_side,
  output logic [255:0] pt_out_data,
  output logic [7:0]   pt_out_side
);

  // PASS-THROUGH BETWEEN COPIES
  logic [255:0] pt_data [4];
  logic [7:0]   pt_side [4];

  assign pt_data[0] = pt_in_data;
  assign pt_side[0] = pt_in_side;
  assign pt_out_data = pt_data[3];
  assign pt_out_side = pt_side[3];

  // PLANES
  bergamot_rdo u_plane0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .in_valid    (in_valid[0]),
    .in_data     (in_data[95:0]),
    .in_ready    (in_ready[0]),
    .rec_valid   (rec_valid[0]),
    .rec_data    (rec_data[47:0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[51:0]),
    .res_ready   (res_ready[0]),
    .pt_in_data  (pt_data[0]),
    .pt_in_side  (pt_side[0]),
    .pt_out_data (pt_data[1]),
    .pt_out_side (pt_side[1])
  );

  bergamot_rdo u_plane1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .in_valid    (in_valid[1]),
    .in_data     (in_data[191:96]),
    .in_ready    (in_ready[1]),
    .rec_valid   (rec_valid[1]),
    .rec_data    (rec_data[95:48]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[103:52]),
    .res_ready   (res_ready[1]),
    .pt_in_data  (pt_data[1]),
    .pt_in_side  (pt_side[1]),
    .pt_out_data (pt_data[2]),
    .pt_out_side (pt_side[2])
  );

  bergamot_rdo u_plane2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .in_valid    (in_valid[2]),
    .in_data     (in_data[287:192]),
    .in_ready    (in_ready[2]),
    .rec_valid   (rec_valid[2]),
    .rec_data    (rec_data[143:96]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[155:104]),
    .res_ready   (res_ready[2]),
    .pt_in_data  (pt_data[2]),
    .pt_in_side  (pt_side[2]),
    .pt_out_data (pt_data[3]),
    .pt_out_side (pt_side[3])
  );

endmodule
