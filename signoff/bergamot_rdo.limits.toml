kind = "block"
kit = "asap7"
cells = 260000                 # ceiling: twice the corrected planned size of about 130,000 cells

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 2.0 }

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
name = ["in_valid", "in_data*", "scan_en", "scan_in*", "res_ready", "pt_in*"]
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = ["in_ready", "scan_out*", "pt_out*"]
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["rec_*", "res_valid", "res_data*"]
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_cycles_per_64_samples"
max = 17.5

[[goal]]
figure = "bench_decision_latency_cycles"
max = 44

[[goal]]
figure = "die_area_um2"        # outline frozen at RTL freeze: 239.490 x 160.380 um
max = 38410
