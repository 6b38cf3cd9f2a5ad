include = "signoff/rdo_column.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/rdo_column.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_column.sdc"]

[[macro]]
name = "bergamot_rdo"
lef = "build/views/bergamot_rdo.lef"
gds = "build/flow/bergamot_rdo/results/6_final.gds"
lib = { slow = "build/views/bergamot_rdo_ss.lib", typical = "build/views/bergamot_rdo_tt.lib", fast = "build/views/bergamot_rdo_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
stages = 3
reason = "rst_n is asynchronous and enters each copy through its three-stage reset synchronizer"
