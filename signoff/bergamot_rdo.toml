include = "signoff/bergamot_rdo.limits.toml"
design = "designs/bergamot_rdo.json"
# The block has about 145,000 cells after the tree and its repair, and the
# column three copies of it: every tool gets four times its usual time.
patience = 4

# The database that make signoff builds and judges: the second ECO round
# (make eco2, FINAL_VARIANT in flow/block.mk). Another database is named
# with -D, for example -D block_stage=lanes6_eco for the first round or
# -D block_stage=lanes6 for the routed database before the ECO.
[vars]
block_stage = "lanes6_eco2"

[files]
synth = "build/flow/results/asap7/bergamot_rdo/lanes6/1_2_yosys.v"
odb = "build/flow/results/asap7/bergamot_rdo/$block_stage/6_final.odb"
gds = "build/flow/results/asap7/bergamot_rdo/$block_stage/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bergamot_rdo.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bergamot_rdo.sdc"]

# The kit's SRAM model ORs a write into the old word.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
stages = 2
reason = "rst_n is asynchronous and enters the two-stage reset synchronizer; its second stage resets the input ready flop and feeds a third register, which resets the core one cycle later (doc/spec.rst, Clocks, reset and test)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"
