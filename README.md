# Bergamot-RDO

Bergamot-RDO is the transform-skip versus DCT residual classifier of a screen-content VVC encoder. For every 64-sample candidate it decides, per transform block, whether transform skip or the VVC DCT codes the residual at the lower rate-distortion cost, and it picks each coding unit's winning prediction. It keeps every candidate's residuals in a ping-pong tile buffer of four SRAMs and streams the winner east. It is hardened on ASAP7 at 909 ps (1.1 GHz) as an arrayable macro, and a core stacks three abutted copies in a column, one per color plane, with a 264-bit bus crossing each copy from north to south in one register stage.

**Status: not signed off.** The block is synthesized and placed. Clock tree, routing, GDS, the column's layout and the full sign-off run are open, and each miss is listed in `signoff/pending`.

![Placed block](runs/place.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period, setup at SS with 5% OCV and 27 ps uncertainty | 909 ps | see runs/README.rst | runs/README.rst |
| Sustained cycles per 64 samples | at most 17.5 | see runs/README.rst | bench `workload` |
| Decision latency, uncontended | at most 44 cycles | see runs/README.rst | bench `latency` |
| Pass-through latency | exactly 1 cycle | 1 cycle (assertion) | bench, every run |
| Cells | about 50,000 | see runs/README.rst | synthesis |
| Clock insertion, skew at SS | 350 ps, 80 ps | not yet measured | |
| SLVT share of cells | at most 32% | see runs/README.rst | `scripts/slvt_share.tcl` |
| Static IR drop | 0.5% block, 1.5% column | not yet measured | |
| Twin pins north and south | every pin | see runs/README.rst | `scripts/check_floorplan.tcl` |
| Liberty views within 5 ps of the block's STA | SS, TT, FF | not yet built | |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the port-level interface (`interface.rst`), the design review table |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model, a SystemVerilog package |
| `tb/` | the block and column benches and the bench models of the SRAMs and the clock gate |
| `constraints/` | SDC of the block and the column, both modes |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks: floorplan, pins, power grid, scan, placement, clock tree |
| `scripts/` | own checks: floorplan and scan settings, SLVT share, outline |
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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own scripts (hours) |

`build/` holds every generated file and may be a link to a cache folder.
