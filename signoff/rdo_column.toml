include = "signoff/rdo_column.limits.toml"
design = "design.json"
# The block has about 145,000 cells after the tree and its repair, and the
# column three copies of it: every tool gets four times its usual time.
patience = 4

# The block's database whose GDS the column takes: the one that make signoff
# builds, as in bergamot_rdo.toml; its LEF and Liberty views (build/views)
# are written from the same database by make block-views.
[vars]
block_stage = "lanes6_eco2"

[files]
synth = "build/column/synth.v"
odb = "build/flow/results/asap7/rdo_column/base/6_final.odb"
gds = "build/flow/results/asap7/rdo_column/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdo_column.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_column.sdc"]

# The copies' mean register arrival, as a virtual clock for the port budgets
[[timing.clock]]
name = ["clk_copies"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_copies"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[macro]]
name = "bergamot_rdo"
lef = "build/views/bergamot_rdo.lef"
gds = "build/flow/results/asap7/bergamot_rdo/$block_stage/6_final.gds"
lib = { slow = "build/views/bergamot_rdo_ss.lib", typical = "build/views/bergamot_rdo_tt.lib", fast = "build/views/bergamot_rdo_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "rst_n enters each copy at its rst_n pin and reaches there only the first stage of the copy's two-stage reset synchronizer, which the block's own sign-off checks as a synchroniser; the column has no flip-flop on the path, and the copies' insides are not judged at this level"
