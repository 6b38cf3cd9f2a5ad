# Bergamot-RDO

Bergamot-RDO is the transform-skip versus DCT residual classifier of a screen-content VVC encoder. For every 64-sample candidate it decides, per transform block, whether transform skip or the VVC DCT codes the residual at the lower rate-distortion cost, and it picks each coding unit's winning prediction. It keeps every candidate's residuals in a ping-pong tile buffer of four SRAMs and streams the winner east. It is hardened on ASAP7 at 909 ps (1.1 GHz) as an arrayable macro, and a core stacks three abutted copies in a column, one per color plane, with a 264-bit bus crossing each copy from north to south in one register stage.

**Status: not signed off.** The RTL, reference model and benches of the block and the column are in, and CI runs the block's flow through global placement (3_3_place_gp) at full size. At global placement (b710ff2) setup WNS is -219 ps at SS and hold -14 ps at FF, estimated without a clock tree or routing. The sustained-throughput target is missed (18.50 cycles per 64 samples against 17.5), detailed placement fails on the estimator fence (DPL-0036), and the clock tree, routing, GDS, the column layout and a full sign-off run are still to come. The grid check runs only on legalized stages. Every miss stands in `signoff/pending` with its figure.

![Placed block, LANES 6 (runs/first_placement.rst)](runs/place.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained cycles per 64 samples | at most 17.5 | 18.50 (miss) | bench `workload`, 3fbbc9c (runs/bench.rst) |
| Decision latency, uncontended | at most 44 cycles | 44 | bench `latency`, 3fbbc9c |
| Pass-through latency | exactly 1 cycle per copy | 1 cycle, 3 in the column | bench assertion, every run |
| Bench on the RTL, block and column | every run passes | 10 of 11 block runs, 2 of 2 column runs | signoff `bench`, 3fbbc9c |
| Cells | about 50,000 (plan) | 126,442 at six lanes; planned size corrected | count_lanes6, 3fbbc9c (runs/rtl_sizing.rst) |
| Outline, 1.5:1 at 52% with scan flops | from the netlist | 232.9 x 155.3 um, 51.94% | ci, 3fbbc9c |
| Setup at SS, 909 ps, 5% OCV, 27 ps | 0 ps slack | not yet placed; -141 ps at the floorplan repair, no wires (estimate) | ci, 3fbbc9c |
| Hold at SS and FF | 0 ps slack | not yet measured | |
| Clock insertion, skew at SS | 350 ps, 80 ps | not yet measured | |
| SLVT share of cells | at most 32% | not yet measured (synthesis maps to LVT only) | |
| Static IR drop | 0.5% block, 1.5% column | not yet measured | |
| North and south twin pins | every pin | placed stub only | runs/flow_bringup.rst |
| Liberty views within 5 ps of the block's STA | SS, TT, FF | miss: interim views from 4_cts.odb are up to 34 ps off at SS (setup), because write_timing_model leaves out the 5% OCV; clock-to-output arcs are also late without it, and each holds only the latest delay (estimate) | compare-views, runs/compare_views.rst |

Slack figures rest on the SRAMs' typical-only views and are estimates.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the port-level interface (`interface.rst`), the design review table |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model, a SystemVerilog package |
| `tb/` | the block and column benches and the bench models of the SRAMs and the clock gate |
| `constraints/` | SDC of the block and the column, both modes |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks: floorplan, pins, power grid, scan, placement, clock tree |
| `scripts/` | own checks: floorplan and scan settings, SLVT share, outline; the CI steps |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | run table, run records, the layout picture |

## Tools

The project needs the `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator and Icarus Verilog.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: bench of both levels in sign-off, mutants, the block's flow through global placement, the early sign-off checks, the floorplan check |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make synth`, `make floorplan`, `make place` | the block's flow up to each stage, in `build/` |
| `make lanes-count` | synthesis of the block at 4, 5, 6 and 8 estimator lanes, with cell counts |
| `make fourstate` | the four-state Icarus run of the RTL after reset (`fourstate-negative` skips the reset and must fail) |
| `make scan-shift SCAN_DB=...` | traces and shifts every scan chain of a database's gate netlist, 6_final.odb by default (`scan-shift-negative` crosses two chains and must fail) |
| `make views VIEW_DB=...` | the Liberty views at slow, typical and fast, one openroad session a corner, in `build/views` |
| `make compare-views VIEW_DB=...` | every arc of the three views against the block's own STA, within 5 ps (`compare-views-negative` edits two arcs and must fail) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own scripts (hours) |

`build/` holds every generated file and may be a link to a cache folder.
