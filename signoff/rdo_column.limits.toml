kind = "block"
kit = "asap7"
cells = 2000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["in_valid*", "in_data*", "scan_en", "scan_in*", "res_ready*", "pt_in*"]
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = ["in_ready*", "scan_out*", "pt_out*"]
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["rec_*", "res_valid*", "res_data*"]
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
