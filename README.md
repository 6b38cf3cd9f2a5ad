# Bergamot-RDO

Bergamot-RDO is the transform-skip versus DCT residual classifier of a screen-content VVC encoder. For every 64-sample candidate it decides, per transform block, whether transform skip or the VVC DCT codes the residual at the lower rate-distortion cost, and it picks each coding unit's winning prediction. It keeps every candidate's residuals in a ping-pong tile buffer of four SRAMs and streams the winner east. It is hardened on ASAP7 at 909 ps (1.1 GHz) as an arrayable macro, and a core stacks three abutted copies in a column, one per color plane, with a 264-bit bus crossing each copy from north to south in one register stage.

**Status: not signed off.** The column's sign-off, `signoff run signoff/rdo_column.toml`, ends in SIGNOFF OPEN (26 passed) on one `tool:` row: the parasitics check reads the pass-through nets that abutment joins as unextracted (signoff/pending), and `make check-twins` stands in. No `make signoff` has run from a clean checkout to the end (the chain takes about seven hours on this machine), and `make handoff-check` has not passed as a whole on the current hand-off set. The best routed database is 6_final of lanes6_eco2, the database that `make signoff` builds. A separate `signoff run signoff/bergamot_rdo.toml` on it ends in **SIGNOFF PASS** (27 passed): setup +7.6 ps at SS, hold +8.9 ps at FF. The column built from it reads setup +10.9 ps at SS and hold +53.3 ps at FF (runs/make_signoff.rst).

**RTL freeze** is declared at commit ffcd367, with the block's outline fixed at a die of 239.490 x 160.380 um (core 237.330 x 158.220 um, 52.01% by the plan's rule; doc/spec.rst, Floorplan). Later RTL changes need a reason from a report, a review or a failing test. One has been made since: fc9a669 gives the DCT product stage lane registers that hold the selected group and a copy of the scale per lane, for the setup miss that sign-off reported on the ECO database of the second pass (runs/eco.rst); the outline stays.

Outside the build: flow/bergamot_rdo/eco_clock.tcl, the clock round of an earlier pass, runs at commit e560ca6 as `make eco3`.

![The best routed block, 6_final of lanes6_eco2 (141,770 cells): cells by unit, the four SRAMs, the pins by edge and the clock tree from the clk pin (make place-picture)](runs/block.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained cycles per 64 samples | at most 17.5 | 16.204 | bench `workload`, 1f904ec (runs/bench.rst) |
| Decision latency, uncontended | at most 44 cycles | 43 | bench `latency`, 1f904ec |
| Pass-through latency | exactly 1 cycle per copy | 1 cycle, 3 in the column | bench assertion, every run |
| Bench on the RTL, block and column | every run passes | 14 of 14 block items, 10 of 10 column items (fc9a669) | signoff `bench` |
| Coverage of the RTL | 90% of lines and branches | 99.88% of lines, 99.83% of branches (block); the column's bench also passes the bar | signoff `coverage`, 1f904ec (runs/coverage.rst) |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | signoff `mutants`, fc9a669 (runs/mutants.rst) |
| Cells | at most 260,000 (twice the corrected planned size of about 130,000) | 130,758 in synthesis of fc9a669 (repeated line for line by the fifth pass), 141,770 on 6_final of lanes6_eco2 | synthesis (runs/third_pass.rst, runs/fifth_pass.rst); signoff `size` on 6_final of lanes6_eco2 |
| Outline, 1.5:1 at 52% with scan flops | from the netlist, fixed at RTL freeze; die area at most 38,410 um2 (goal) | die 239.490 x 160.380 um (38,409 um2), core 237.330 x 158.220 um at 52.01% | outline rule on the synthesis of ffcd367, frozen in flow/bergamot_rdo/outline.mk |
| Setup at SS, 909 ps, 5% OCV, 27 ps | 0 ps slack | passes: +7.6 ps (u_decide/copy_dct[1] to sum_low[30]) after the second ECO round; -8.3 ps after the first, -41.8 ps before the ECO | signoff `slack` on 6_final of lanes6_eco2 (runs/make_signoff.rst) |
| Hold at SS and FF | 0 ps slack | passes: worst +8.9 ps at FF | signoff `slack` on 6_final of lanes6_eco2 |
| Clock insertion, skew at SS | 350 ps, 80 ps | 306.7 ps, 67.1 ps (routed and extracted) | clock-tree on 6_final of lanes6_eco2 (runs/make_signoff.rst) |
| SLVT share of cells | at most 32% | 6.7% (9,568 of 141,770) | slvt-share on 6_final of lanes6_eco2 |
| Static IR drop | 0.5% block, 1.5% column | block 0.26% VDD, 0.28% VSS; column 0.66% VDD, 0.40% VSS | signoff `ir` on 6_final of lanes6_eco2 and on the column built from it |
| North and south twin pins | every pin | 264 twins aligned on the placed and the routed database and in the abstract | check-floorplan in CI and on 6_final of lanes6_eco2; check-twins on its abstract |
| Liberty views within 5 ps of the block's STA | SS, TT, FF | every arc within 0.00 ps at SS, TT and FF (setup, hold, latest and earliest clock-to-output, latency, a top's reading) | compare-views on 6_final of lanes6_eco2 |
| Four-state run, no control output unknown after reset | every control output | passes | fourstate, in CI |
| Scan shift through every chain | eight chains | 8 of 8 chains shift 2,000 bits through 1,984 flops | scan-shift on 6_final of lanes6_eco2 |
| Flat column timing, pass-through and ports | setup and hold, both modes, SS and FF | all four runs pass; worst column-port figure +14.0 ps (input setup, func, SS); pass-through setup +444.5 ps, hold +65.4 ps | flat-timing on 6_final of lanes6_eco2 under its column |

Slack figures rest on the SRAMs' typical-only views and are estimates. CI took 32 minutes 39 seconds in a dry run of dab4089 with an empty HOME and no other environment (`env -i`, a fresh clone): 10 passed, 0 failed, 0 open; the commit after it changes only this line. Earlier dry runs took 36 minutes (3742e9b, beside the sign-off runs of both levels), 22 (4ea4690, new machine), 24 (4ea0ab4), 21 minutes (46adc44), 21 (2747ed5), 19 (1136053), 26 (c126767), 42 (89fae60, new machine), 46 (0e9b312), 50 (8995b1d), 67 (b681f10) and 65 (1f904ec), against an aim of 20; synthesis alone takes about a quarter of an hour.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the port-level interface (`interface.rst`), the integration notes (`integration.rst`), the hand-off set (`handoff.rst`), the design review table |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model, a SystemVerilog package |
| `tb/` | the block and column benches and the bench models of the SRAMs and the clock gate |
| `constraints/` | SDC of the block and the column, both modes |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks: floorplan, pins, power grid, scan, placement, clock tree |
| `scripts/` | own checks: floorplan and scan settings, SLVT share, outline, clock tree, scan shift, views against STA, twin pins, flat timing; the view calibration; the CI steps |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | run table, run records, the layout picture |

## Tools

The project needs the `signoff` command, which is the project's sign-off: the design is signed off when one `make signoff` from a clean checkout gives `SIGNOFF PASS` at both levels and the own scripts pass. Where it cannot serve the design, the item stays open in a pending row whose reason starts with `tool:`, and a check of the project's own stands in: the column's parasitics check reads the abutted pass-through nets as unextracted, and `make check-twins` stands in. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator and Icarus Verilog.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: bench, coverage and mutants of both levels in sign-off, the block's flow through detailed placement (without the global placer's timing-driven passes), the flow and floorplan checks, the early sign-off checks, the four-state run |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make synth`, `make floorplan`, `make place` | the block's flow up to each stage, in `build/` |
| `make outline-check` | the plan's outline rule applied again to the current netlist, for comparison with the outline frozen at RTL freeze |
| `make lanes-count` | synthesis of the block at 4, 5, 6 and 8 estimator lanes, with cell counts |
| `make fourstate` | the four-state Icarus run of the RTL after reset (`fourstate-negative` skips the reset and must fail) |
| `make dct-assert-negative` | the DCT path's part-overlap assertion in Icarus: must fire where two 8x8 parts are forced in a row, and stay quiet without them |
| `make scan-shift SCAN_DB=...` | traces and shifts every scan chain of a database's gate netlist, 6_final.odb by default (`scan-shift-negative` crosses two chains and must fail) |
| `make block-views BLOCK_VIEW_RESULTS=...` | the block's LEF abstract, netlist and Liberty views at slow, typical and fast, one openroad session a corner, in `build/views`; each view is calibrated to the block's STA (scripts/view_sta.tcl) |
| `make compare-views VIEW_DB=...` | every arc of the three views against the block's own STA, within 5 ps, read as a top derates it (`compare-views-negative` edits two arcs and the column's derate and must fail) |
| `make cts`, `make route`, `make finish`, `make eco`, `make eco2` | the block's clock tree, routing, final stage, the ECO stage on the routed database, and a second ECO round on the first round's database (useful skew first, each skew buffer sized by its measured delay), which is the database that `make signoff` judges |
| `make clock-tree CLOCK_STAGE=...` | insertion delay and skew of the block's tree at SS (`clock-tree-negative` slows one leaf and must fail) |
| `make column-final`, `make flat-timing`, `make check-twins` | the column's flow, flat timing across the three copies (the column's SPEF joined with the copies' sides of the crossing nets by scripts/flat_spef.py), the twin-pin check |
| `make signoff` | every level from a clean checkout to GDS, both ECO rounds included, then the sign-off command on both levels, the own scripts and the hand-off set, with each stage's threads pinned (about seven hours on this machine; not yet run from an empty folder to the end in one run) |
| `make handoff`, `make handoff-check` | the hand-off set of the final database in `build/handoff/bergamot_rdo`, built only where the block's sign-off run on it ends in PASS or OPEN, and each file held to its source and its check (doc/handoff.rst; `handoff-check-negative` tampers with a set and must fail) |
| `make place-picture PICTURE_DB=...` | the picture of a database: cells by unit, SRAMs, pins by edge, clock tree |

`build/` holds every generated file and may be a link to a cache folder.
