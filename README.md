# Bergamot-RDO

Bergamot-RDO is the transform-skip versus DCT residual classifier of a screen-content VVC encoder. For every 64-sample candidate it decides, per transform block, whether transform skip or the VVC DCT codes the residual at the lower rate-distortion cost, and it picks each coding unit's winning prediction. It keeps every candidate's residuals in a ping-pong tile buffer of four SRAMs and streams the winner east. It is hardened on ASAP7 at 909 ps (1.1 GHz) as an arrayable macro, and a core stacks three abutted copies in a column, one per color plane, with a 264-bit bus crossing each copy from north to south in one register stage.

**Status: the block is signed off; the column is open only on a `tool:` row.** `signoff run signoff/bergamot_rdo.toml` ends in SIGNOFF PASS (28 passed) on the clock round that follows the second ECO round of the fourth pass (6_final of lanes6_eco3, RTL fc9a669): setup +2.95 ps at SS, hold +7.04 ps at FF, no slew or capacitance pin over its limit, power 73.77 mW, IR drop 0.28% on VDD and 0.29% on VSS, with routing, drc, lvs, equivalence, gate simulation, coverage and mutants passing (runs/fourth_pass.rst). `signoff run signoff/rdo_column.toml` on the column built on that database's views ends in SIGNOFF OPEN with 27 passed and only parasitics open: setup +12.7 ps, hold +37.2 ps, IR drop 0.69% on VDD and 0.41% on VSS (runs/column_budgets.rst). The parasitics check reads the 528 pass-through nets that the copies' twin pins join by abutment, with no wire by design, as nets without parasitics; that is a limit of the command, listed as a `tool:` row, and `make check-twins` stands in for it. The views now carry an early and a late clock-to-output arc for each output and match the block's STA within 0.00 ps at SS, TT and FF (runs/compare_views.rst). Own targets still missed on the signed-off database, each listed in `signoff/pending` with its figure: clock insertion 371.9 ps at SS (target 350) and 67 pass-through registers outside the gap between the SRAM sets. A fifth pass (variant lanes6t, runs/fifth_pass.rst) builds the block again with a new clock tree and the pass-through placed by script, and meets both: routed and extracted, its tree reads 306.6 ps of insertion and 66.9 ps of skew at SS (306.7 ps and 67.1 ps after its ECO rounds), and all 264 pass-through registers lie in the gap. It is not signed off: after two ECO rounds one endpoint, u_decide/copy_dct[1], misses setup by 10.5 ps on a path that is SLVT throughout and whose capture register has no room for a skew buffer, and sign-off on that database ends in SIGNOFF FAIL with 27 passed, failed slack and record (power 71.06 mW, IR drop 0.26% and 0.28%, hold +9.22 ps). `make signoff` now builds that pass's chain (synthesis to the second ECO round, then both levels' sign-off, the own scripts and the hand-off set); it has not run end to end from a clean checkout, and on this machine it would take about seven and a half hours, of which each ECO round's routing is about an hour. runs/signoff.csv holds the recorded sign-off figures.

**RTL freeze** is declared at commit ffcd367, with the block's outline fixed at a die of 239.490 x 160.380 um (core 237.330 x 158.220 um, 52.01% by the plan's rule; doc/spec.rst, Floorplan). Later RTL changes need a reason from a report, a review or a failing test. One has been made since: fc9a669 gives the DCT product stage lane registers that hold the selected group and a copy of the scale per lane, for the setup miss that sign-off reported on the ECO database of the second pass (runs/eco.rst); the outline stays.

![Signed-off block, 6_final of lanes6_eco3: cells by unit, the four SRAMs, the pins by edge and the clock tree from the clk pin (make place-picture)](runs/block.png)

Earlier pictures of the routed layers, drawn by scripts/layout_picture.py from the GDS, are in runs/ (route.png, route_eco.png, route_eco2.png).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained cycles per 64 samples | at most 17.5 | 16.204 | bench `workload`, 1f904ec (runs/bench.rst) |
| Decision latency, uncontended | at most 44 cycles | 43 | bench `latency`, 1f904ec |
| Pass-through latency | exactly 1 cycle per copy | 1 cycle, 3 in the column | bench assertion, every run |
| Bench on the RTL, block and column | every run passes | 14 of 14 block items, 10 of 10 column items (fc9a669) | signoff `bench` |
| Coverage of the RTL | 90% of lines and branches | 99.88% of lines, 99.83% of branches (block); the column's bench also passes the bar | signoff `coverage`, 1f904ec (runs/coverage.rst) |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | signoff `mutants`, fc9a669 (runs/mutants.rst) |
| Cells | at most 260,000 (twice the corrected planned size of about 130,000) | 130,758 in synthesis of fc9a669 (repeated line for line by the fifth pass), 144,262 on the signed-off database | synthesis (runs/third_pass.rst, runs/fifth_pass.rst); signoff `size` |
| Outline, 1.5:1 at 52% with scan flops | from the netlist, fixed at RTL freeze; die area at most 38,410 um2 (goal) | die 239.490 x 160.380 um (38,409 um2), core 237.330 x 158.220 um at 52.01% | outline rule on the synthesis of ffcd367, frozen in flow/bergamot_rdo/outline.mk |
| Setup at SS, 909 ps, 5% OCV, 27 ps | 0 ps slack | passes: +2.95 ps after the second ECO round of the fourth pass and its clock round (-26.6 ps on 12 endpoints after its first round, -58.6 ps on 89 before the ECO) | signoff `slack` on 6_final of lanes6_eco3, fc9a669 (runs/fourth_pass.rst) |
| Hold at SS and FF | 0 ps slack | passes at SS, TT and FF in both modes (worst +7.04 ps at FF) | signoff `slack` on 6_final of lanes6_eco3 |
| Clock insertion, skew at SS | 350 ps, 80 ps | signed-off database: insertion 371.9 ps (miss, listed), skew 75.3 ps; fifth pass, routed and extracted: 306.6 ps and 66.9 ps, 306.7 ps and 67.1 ps after its second ECO round (that pass misses setup by 10.5 ps and is not signed off) | clock-tree on 6_final of lanes6_eco3 (runs/fourth_pass.rst); on 6_final of lanes6t and lanes6t_eco2 (runs/fifth_pass.rst) |
| SLVT share of cells | at most 32% | 6.8% (9,741 of 144,262 cells) | slvt-share on 6_final of lanes6_eco3 |
| Static IR drop | 0.5% block, 1.5% column | block 0.28% VDD, 0.29% VSS; column 0.69% VDD, 0.41% VSS | signoff `ir` on 6_final of lanes6_eco3 and on the column on its views (runs/column_budgets.rst) |
| North and south twin pins | every pin | 264 twins aligned | check-floorplan in CI, check-twins on the abstract of the signed-off database (6_final of lanes6_eco3) |
| Liberty views within 5 ps of the block's STA | SS, TT, FF | every item within 0.00 ps at every corner, the earliest clock-to-output included (an early and a late arc for each output) | compare-views on the views of 6_final of lanes6_eco3 written at c9dc38a (runs/compare_views.rst) |
| Four-state run, no control output unknown after reset | every control output | passes | fourstate, in CI |
| Scan shift through every chain | eight chains | eight chains of 1,984 flops pass | scan-shift on 6_final of lanes6_eco3 |
| Flat column timing, pass-through and ports | setup and hold, both modes, SS and FF | on the signed-off database under its column, with both sides of every crossing net read and every path group judged: all four runs pass; column inputs setup +17.5 ps at SS and hold +35.6 ps at FF, column outputs hold +46.0 ps at FF, pass-through hold +59.4 ps at FF | flat-timing on 6_final of lanes6_eco3 and the column on its views (runs/column_budgets.rst) |

Slack figures rest on the SRAMs' typical-only views and are estimates. CI took 24 minutes 20 seconds in a dry run of 4ea0ab4 on this machine with an empty HOME and no other environment (`env -i`, a fresh clone), beside a sign-off run: 10 passed, 0 failed, 0 open, with the floorplan now judged on detailed placement; the commits after it change records, docs and the pending list. Earlier dry runs took 21 minutes (46adc44), 21 (2747ed5), 19 (1136053), 26 (c126767), 42 (89fae60, new machine), 46 (0e9b312), 50 (8995b1d), 67 (b681f10) and 65 (1f904ec), against an aim of 20; synthesis alone takes about a quarter of an hour.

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

The project needs the `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` from it counts as signed off. Where it cannot serve the design, the item stays open in a pending row whose reason starts with `tool:`, and a check of the project's own stands in: the column's parasitics check reads the abutted pass-through nets as unextracted, and `make check-twins` stands in. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator and Icarus Verilog.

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
| `make cts`, `make route`, `make finish`, `make eco`, `make eco2`, `make eco3` | the block's clock tree, routing, final stage, the ECO stage on the routed database, a second ECO round on the first round's database (useful skew first; the database that `make signoff` judges), and a clock round (SLVT clock cells behind the latest clock gates) on the second round's, which served the fourth pass |
| `make clock-tree CLOCK_STAGE=...` | insertion delay and skew of the block's tree at SS (`clock-tree-negative` slows one leaf and must fail) |
| `make column-final`, `make flat-timing`, `make check-twins` | the column's flow, flat timing across the three copies (the column's SPEF joined with the copies' sides of the crossing nets by scripts/flat_spef.py), the twin-pin check |
| `make signoff` | every level from a clean checkout to GDS, both ECO rounds included, then the sign-off command on both levels, the own scripts and the hand-off set, with threads pinned (about seven and a half hours on this machine; not yet run end to end) |
| `make handoff`, `make handoff-check` | the hand-off set of the signed-off database in `build/handoff/bergamot_rdo`, and each file held to its source and its check (doc/handoff.rst; `handoff-check-negative` tampers with a set and must fail) |
| `make place-picture PICTURE_DB=...` | the picture of a database: cells by unit, SRAMs, pins by edge, clock tree |

`build/` holds every generated file and may be a link to a cache folder.
