# Bergamot-RDO

Bergamot-RDO is the transform-skip versus DCT residual classifier of a screen-content VVC encoder. For every 64-sample candidate it decides, per transform block, whether transform skip or the VVC DCT codes the residual at the lower rate-distortion cost, and it picks each coding unit's winning prediction. It keeps every candidate's residuals in a ping-pong tile buffer of four SRAMs and streams the winner east. It is hardened on ASAP7 at 909 ps (1.1 GHz) as an arrayable macro, and a core stacks three abutted copies in a column, one per color plane, with a 264-bit bus crossing each copy from north to south in one register stage.

**Status: the block is signed off; the column is not.** `signoff run signoff/bergamot_rdo.toml` ends in SIGNOFF PASS (28 passed) on the clock round that follows the second ECO round of the fourth pass (6_final of lanes6_eco3, RTL fc9a669): setup +2.95 ps at SS, hold +7.04 ps at FF, no slew or capacitance pin over its limit, power 73.77 mW, IR drop 0.29%, with routing, drc, lvs, equivalence, gate simulation, coverage and mutants passing (runs/fourth_pass.rst). The fourth pass rebuilt the block from synthesis on a new machine and repeated the third pass exactly through routing. Its first ECO round read -26.6 ps and 23 slew pins in sign-off, a loss traced to one 32-load net of the estimator that the round routed again longer; the second round split that net and the other 32-load nets, gave 14 registers a clock buffer of useful skew within the tree's present insertion, routed 5,170 nets in a session of its own, and moved three of those buffers to slower flavors; the clock round then gave the 130 clock cells behind the 33 latest clock gates their SLVT twins, with no new wires, which brought the clock skew from 81.0 to 75.3 ps. `signoff run signoff/rdo_column.toml` on the column built on that database's views, with a clock buffer at each copy's clk pin, ends in SIGNOFF OPEN with 27 passed and only parasitics open: setup +12.7 ps, hold +37.2 ps, drc passes now that the column keeps signal M7 off its west and east edges, and levels passes on the block's run. The parasitics check reads the 528 pass-through nets that the copies' twin pins join by abutment, with no wire by design, as nets without parasitics; that is a limit of the command, listed as a `tool:` row, and `make check-twins` (every north pin against its south twin on the same layer, x and width) stands in for it. Own targets still missed, each listed in `signoff/pending` with its figure: clock insertion 371.9 ps at SS (target 350; it needs a tree with fewer levels), the views' earliest clock-to-output (up to 33.5 ps, one delay per arc), and 67 pass-through registers outside the gap between the SRAM sets. runs/signoff.csv holds the recorded sign-off figures. `make signoff` has not run end to end as one command from a clean checkout: the signed-off databases come from its stages run in turn (the fourth pass rebuilt the block from synthesis; the ECO rounds, the views and the column followed as make targets), and the ECO scripts have changed since the first round ran, so a rebuild need not repeat that round exactly.

**RTL freeze** is declared at commit ffcd367, with the block's outline fixed at a die of 239.490 x 160.380 um (core 237.330 x 158.220 um, 52.01% by the plan's rule; doc/spec.rst, Floorplan). Later RTL changes need a reason from a report, a review or a failing test. One has been made since: fc9a669 gives the DCT product stage lane registers that hold the selected group and a copy of the scale per lane, for the setup miss that sign-off reported on the ECO database of the second pass (runs/eco.rst); the outline stays.

![Routed block, cells by unit, 6_final of lanes6b_eco, the ECO stage on the second pass (runs/eco.rst)](runs/route_units.png)

The routed layers M2 to M7 of the same GDS, drawn by scripts/layout_picture.py: runs/route.png. The GDS of the ECO database of the third pass (6_final of lanes6_eco), drawn the same way: runs/route_eco.png. The fourth pass's second ECO round (6_final of lanes6_eco2), drawn the same way: runs/route_eco2.png; the clock round on it, which is signed off (lanes6_eco3), changes cell flavors only and no wire or cell outline, so the picture shows its layout too.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained cycles per 64 samples | at most 17.5 | 16.204 | bench `workload`, 1f904ec (runs/bench.rst) |
| Decision latency, uncontended | at most 44 cycles | 43 | bench `latency`, 1f904ec |
| Pass-through latency | exactly 1 cycle per copy | 1 cycle, 3 in the column | bench assertion, every run |
| Bench on the RTL, block and column | every run passes | 14 of 14 block items, 10 of 10 column items (fc9a669) | signoff `bench` |
| Coverage of the RTL | 90% of lines and branches | 99.88% of lines, 99.83% of branches (block); the column's bench also passes the bar | signoff `coverage`, 1f904ec (runs/coverage.rst) |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | signoff `mutants`, fc9a669 (runs/mutants.rst) |
| Cells | about 50,000 (plan) | 130,758 at six lanes in synthesis (129,042 at ffcd367); planned size corrected to about 126,000 | synthesis of fc9a669 (runs/third_pass.rst, runs/rtl_sizing.rst) |
| Outline, 1.5:1 at 52% with scan flops | from the netlist, fixed at RTL freeze | die 239.490 x 160.380 um, core 237.330 x 158.220 um at 52.01% | outline rule on the synthesis of ffcd367, frozen in flow/bergamot_rdo/outline.mk |
| Setup at SS, 909 ps, 5% OCV, 27 ps | 0 ps slack | passes: +2.95 ps after the second ECO round of the fourth pass and its clock round (-26.6 ps on 12 endpoints after its first round, -58.6 ps on 89 before the ECO) | signoff `slack` on 6_final of lanes6_eco3, fc9a669 (runs/fourth_pass.rst) |
| Hold at SS and FF | 0 ps slack | passes at SS, TT and FF in both modes (worst +7.04 ps at FF) | signoff `slack` on 6_final of lanes6_eco3 |
| Clock insertion, skew at SS | 350 ps, 80 ps | insertion 371.9 ps (miss, listed: the tree has too many levels), skew 75.3 ps (passes; 377.5 ps and 81.0 ps before the clock round) | clock-tree on 6_final of lanes6_eco3 (runs/fourth_pass.rst) |
| SLVT share of cells | at most 32% | 6.8% (9,741 of 144,262 cells) | slvt-share on 6_final of lanes6_eco3 |
| Static IR drop | 0.5% block, 1.5% column | block 0.29% (2.06 mV) | signoff `ir` on 6_final of lanes6_eco3 |
| North and south twin pins | every pin | 264 twins aligned | check-floorplan in CI, check-twins on the abstract of the signed-off database (6_final of lanes6_eco3) |
| Liberty views within 5 ps of the block's STA | SS, TT, FF | setup, hold, latest clock-to-output and latency within 0.00 ps at every corner; the earliest clock-to-output misses by up to 33.5 ps at SS, since a view holds one delay per arc (listed) | compare-views on the calibrated views of 6_final of lanes6_eco3 (runs/fourth_pass.rst, runs/compare_views.rst) |
| Four-state run, no control output unknown after reset | every control output | passes | fourstate, in CI |
| Scan shift through every chain | eight chains | eight chains of 1,984 flops pass | scan-shift on 6_final of lanes6_eco3 |
| Flat column timing, pass-through and ports | setup and hold, both modes, SS and FF | on the signed-off database under its column: all four runs pass, with both sides of every net that crosses a copy's edge read (scripts/flat_spef.py): column inputs hold +35.6 ps at FF, pass-through hold +59.4 ps at FF, column outputs setup +102.0 ps at SS; the worst paths anywhere are the copies' own (setup +3.0 ps, hold +7.1 ps) | flat-timing on 6_final of lanes6_eco3 and the column on its views (runs/fourth_pass.rst) |

Slack figures rest on the SRAMs' typical-only views and are estimates. CI took 21 minutes in a dry run of 2747ed5 on this machine with an empty HOME and no other environment (`env -i`, a fresh clone), beside a clock-tree run of 4 threads: 9 passed, 0 failed, 1 open (check_floorplan.srams, listed); the commits after it change records and the pending list. Earlier dry runs took 19 minutes (1136053), 26 (c126767), 42 (89fae60, new machine), 46 (0e9b312), 50 (8995b1d), 67 (b681f10) and 65 (1f904ec), against an aim of 20; synthesis alone takes about a quarter of an hour.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the port-level interface (`interface.rst`), the design review table |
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
| `make ci` | the test command of CI: bench, coverage and mutants of both levels in sign-off, the block's flow through global placement (without its timing-driven passes), the flow and floorplan checks, the early sign-off checks, the four-state run |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make synth`, `make floorplan`, `make place` | the block's flow up to each stage, in `build/` |
| `make outline-check` | the plan's outline rule applied again to the current netlist, for comparison with the outline frozen at RTL freeze |
| `make lanes-count` | synthesis of the block at 4, 5, 6 and 8 estimator lanes, with cell counts |
| `make fourstate` | the four-state Icarus run of the RTL after reset (`fourstate-negative` skips the reset and must fail) |
| `make dct-assert-negative` | the DCT path's part-overlap assertion in Icarus: must fire where two 8x8 parts are forced in a row, and stay quiet without them |
| `make scan-shift SCAN_DB=...` | traces and shifts every scan chain of a database's gate netlist, 6_final.odb by default (`scan-shift-negative` crosses two chains and must fail) |
| `make block-views BLOCK_VIEW_RESULTS=...` | the block's LEF abstract, netlist and Liberty views at slow, typical and fast, one openroad session a corner, in `build/views`; each view is calibrated to the block's STA (scripts/view_sta.tcl) |
| `make compare-views VIEW_DB=...` | every arc of the three views against the block's own STA, within 5 ps, read as a top derates it (`compare-views-negative` edits two arcs and the column's derate and must fail) |
| `make cts`, `make route`, `make finish`, `make eco`, `make eco2`, `make eco3` | the block's clock tree, routing, final stage, the ECO stage on the routed database, a second ECO round on the first round's database, and a clock round (SLVT clock cells behind the latest clock gates) on the second round's |
| `make clock-tree CLOCK_STAGE=...` | insertion delay and skew of the block's tree at SS (`clock-tree-negative` slows one leaf and must fail) |
| `make column-final`, `make flat-timing`, `make check-twins` | the column's flow, flat timing across the three copies (the column's SPEF joined with the copies' sides of the crossing nets by scripts/flat_spef.py), the twin-pin check |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, then the sign-off command and the own scripts (hours) |

`build/` holds every generated file and may be a link to a cache folder.
