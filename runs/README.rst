Runs
====

Every run that decided something, in order. A verdict here is the one the sign-off command printed on that database. No database has yet come from a clean ``make signoff`` that passed, which is what the requirements call signed off. Figures at SS with 5% OCV and 27 ps setup uncertainty unless noted. A dash is a stage the run did not reach. The SRAM timing rests on typical-only views, so every slack here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 9 10 7 9 6 12 7

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - flow bring-up (flow_bringup.rst)
     - before a59bc7c
     - detailed placement
     - placeholder netlist, no figures kept
     - 
     - 
     - 
     - 
     - 
     - 
   * - lanes6, first synthesis
     - a59bc7c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 138,902
     - 18,649
   * - count_lanes4, 5, 6, 8 (rtl_sizing.rst)
     - 3fbbc9c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 123,549 / 125,948 / 126,442 / 130,841
     - 17,400 to 18,300
   * - ci, LANES 6 (rtl_sizing.rst)
     - 3fbbc9c
     - floorplan repair
     - -141 (floorplan, no wires)
     - -18.9
     - 
     - 
     - 
     - 126,442
     - 17,717
   * - lanes6, first placement (first_placement.rst)
     - b710ff2
     - detailed placement
     - -217
     - -122.2
     - -13 (FF)
     - 
     - 
     - 134,334
     - 53.7% of the core
   * - lanes6, first tree and routing pass (clock_tree.rst, first_route.rst)
     - b710ff2 RTL, 662883e flow
     - clock tree, repair cut short
     - -146.7
     - -47.0
     - 5,499 hold buffers
     - 
     - 
     - 
     - 55% of the core
   * - same, global route
     - 
     - global route, no incremental repair
     - 
     - 
     - 
     - 0
     - 
     - 
     - 24.7% of the routing resources
   * - lanes6, three TS slots and the shorter decision and DCT paths (second_placement.rst)
     - e7ebef3
     - floorplan repair
     - -137.7 before repair, -0.008 after (no wires)
     - -22.9 before repair
     - 
     - 
     - 
     - 129,534
     - 18,208
   * - lanes6, second placement (second_placement.rst)
     - e7ebef3
     - detailed placement, WNS-only repair
     - -258.4 before repair, -137.2 after
     - -170.0 before, -116.1 after
     - 
     - 
     - 
     - 129,534 in synthesis
     - 18,208 in synthesis
   * - lanes6, tree a on the second placement (clock_tree.rst)
     - e7ebef3 RTL, this flow
     - clock tree, no repair
     - 
     - 
     - insertion 337.0 ps, skew 93.9 ps
     - 
     - 
     - 91 clock gates after cloning
     - 
   * - lanes6, first pass, global route again with per-layer adjustments (first_route.rst)
     - b710ff2 RTL, this flow
     - global route
     - 
     - 
     - 
     - 0
     - 
     - 
     - M2 58.1%, M3 45.8%, M4 32.9%, M5 18.5% of the adjusted resources
   * - lanes6, register copies and one-hot column select (rtl_timing.rst)
     - ffcd367
     - global placement
     - -141.3 (3_3_place_gp, before detailed placement); floorplan -179.1 before repair, +0.016 after
     - 
     - 
     - 
     - 
     - 129,042
     - 18,332
   * - lanes6, third placement (third_placement.rst)
     - ffcd367
     - detailed placement, WNS-only repair
     - -139.0 before repair, -12.9 after
     - -74.6 before, -1.9 after
     - 
     - 
     - 
     - 129,042 in synthesis
     - 18,332 in synthesis
   * - rdo_column on the 3_place abstract (column_bringup.rst)
     - 4919895
     - detailed route, stopped in iteration 2
     - -7,157 (after the tree, interim clk load, not meaningful)
     - -648.3
     - -1,742
     - 0
     - 648 after iteration 1
     - 1,181 port buffers, 5 clock buffers
     - 124,722 (die)
   * - lanes6, full pass, tree 1 (full_pass.rst)
     - 655b678
     - global route; detailed route not started
     - -67.2 after the tree and a WNS-only repair
     - -27.5
     - +8.4 (2,063 buffers)
     - 0
     - 
     - 
     - 
   * - lanes6, full pass, tree 2 with gate delays (full_pass.rst)
     - fd63276
     - GDS; sign-off before the ECO
     - -29.4 after the tree (estimate); -413.8 in sign-off on routed wires
     - -9.2; -41.96 routed
     - +8.4 (6,450 buffers); -42.7 at FF routed
     - 0
     - 37,877 after iteration 0, then 5,705, 4,480, 103, 21, 13 and 0
     - 
     - 
   * - rtlprobe: sign-off's rtl check on the synthesized database (second_pass.rst)
     - 76e215b netlist; then 54444e6 synthesis
     - synthesis
     - 1,140 registers differ; then 15,917 of 16,074 proved, 0 differences in 64 random runs
     - 
     - 
     - 
     - 
     - 129,042; then 131,228
     - 18,332; then 18,617
   * - ptregion: pass-through region, global placement without timing passes (second_pass.rst)
     - 74ab58b
     - global placement; with the region, lanes6b's detailed placement failed (DPL-0036)
     - no pass-through register outside the gap
     - 
     - 
     - 
     - 
     - 
     - 52.9% of the core
   * - lanes6, second pass, first attempt (second_pass.rst)
     - 54444e6 floorplan and placement, f858ae1 tree
     - clock tree; stopped when the grid changed
     - -22.3 after the tree (estimate)
     - -4.3
     - +9.7 (6,142 buffers)
     - 
     - 
     - 
     - 
   * - lanes6b, second pass (second_pass.rst)
     - e9fca24 floorplan, 9bbf300 tree, 54444e6 synthesis
     - GDS; partial sign-off before the ECO
     - -47.3 after the tree (estimate); -79.0 at global route (36 endpoints); -67.8 in sign-off on routed wires (98 endpoints)
     - -16.4; -1.93; -1.915 routed
     - +9.7 (6,682 buffers); +10.0 at global route (2,159 more); hold passes in sign-off
     - 0 (M2 59.7%, M3 52.1%)
     - 43,654 after iteration 0, then 7,513, 5,775, 271, 7, 3, 3 and 0
     - 131,228 in synthesis
     - 18,617 in synthesis
   * - rdo_column on interim views from 4_cts of the second pass's first attempt (second_pass.rst)
     - c01599e column flow
     - GDS (copies empty); sign-off
     - +20.3 in sign-off, both modes (estimate)
     - 0
     - +25.0, 29 hold buffers
     - 0
     - 0 after 29 minutes on 4 threads; sign-off found 100 pin-to-strap shorts (fixed in 0177fe6)
     - 1,181 in synthesis
     - 127,980 (die)
   * - rdo_column again, straps cut back 2 um from the edge pins (second_pass.rst)
     - de7d571
     - GDS (copies empty); sign-off without mutants
     - +20.3 in sign-off, both modes (estimate)
     - 0
     - +25.0
     - 0
     - 0 after 342 in the first iteration; sign-off routing passes
     - 1,181 in synthesis
     - 127,980 (die)
   * - lanes6b_eco, ECO stage on the second pass (eco.rst)
     - 0917903 and later (eco.tcl, eco_vt.tcl)
     - GDS; full sign-off, SIGNOFF OPEN (27 passed, slack open)
     - -44.8 in sign-off (10 endpoints)
     - -0.230
     - +5.0 (373 ECO hold buffers)
     - 
     - 44,754 after iteration 0, then 7,609, 6,201, 298, ..., 0
     - 145,129 placed
     - 19,337 cells
   * - lanes6, third pass, RTL with the DCT lane registers (third_pass.rst)
     - fc9a669 RTL, ed9caac flow
     - GDS; full sign-off before the ECO, SIGNOFF FAIL (26 passed, electrical failed, slack open; both listed since)
     - -41.6 after the tree (estimate); -47.9 at global route (7 endpoints); -58.6 in sign-off on routed wires (89 endpoints)
     - -0.235 at global route; -1.498 routed
     - +9.6 (2,115 buffers); +10.0 at global route (1,410 more); +4.1 in sign-off
     - 0 (M2 59.6%, M3 52.2%)
     - 42,754 after iteration 0, then 7,696, 6,134, 303, 19, 3, 3 and 0
     - 130,758 in synthesis; 143,004 placed
     - 18,554 in synthesis
   * - lanes6_eco, ECO stage on the third pass (third_pass.rst)
     - b8496e1 to 74a86b7 (eco_extract.tcl, eco.tcl)
     - detailed route; set aside
     - 0.0 before routing (estimate); -135.2 on the rerouted wires, -24.9 after the SLVT step
     - -4.166; -0.152
     - +10.0 before routing; +3.1 after
     - 
     - stopped on DRT-1231 at 30% of iteration 0 with the untouched wires kept; the same-session reroute of every net ended at 2,136 markers
     - 185 slew buffers, 1,210 nets changed
     - 
   * - rdo_column on the views of the routed third pass (third_pass.rst)
     - 1734c84 and earlier column flow
     - GDS; full sign-off, SIGNOFF FAIL (24 passed; drc one V6 marker and slack failed, both listed since; parasitics and levels open)
     - -43.4 in sign-off at res_ready[2] (3 endpoints, listed)
     - 
     - passes
     - 
     - 291 after iteration 0, 0 after iteration 27
     - 
     - 
   * - lanes6_eco, corrected ECO stage on the third pass (third_pass.rst)
     - 9269a41 (eco.tcl with the neighbour nets)
     - GDS; full sign-off, SIGNOFF OPEN (26 passed; slack and electrical open, listed)
     - 0.0 before routing (estimate); -110.2 on the rerouted wires, -27.4 after the SLVT step and in sign-off (5 endpoints)
     - -3.719; -0.131
     - +5.5 in sign-off
     - 
     - 29,485 after iteration 0, then 4,354, 3,238, 295, 18, 8, 7, 7 and 0 (11,829 nets rerouted)
     - 143,535; 185 slew buffers, 525 cells to SLVT
     - 19,165
   * - rdo_column on the calibrated views of the ECO database (third_pass.rst)
     - 7bee423 (column SDC), 5840c13 (views)
     - GDS; full sign-off, SIGNOFF FAIL (24 passed; slack failed only on its stale pending row, removed since; drc three V6 markers, parasitics and levels open)
     - +11.2 in sign-off
     - 
     - +35.8 in sign-off (1,387 and 39 hold buffers)
     - 
     - 329 after iteration 0, 0 after iteration 23
     - 
     - 
   * - rdo_column development run on interim views of the fourth pass's 4_cts, with no signal M7 along the west and east edges (fourth_pass.rst)
     - 6ffd85e
     - detailed route (no block GDS, no sign-off)
     - -7.1 after the tree, on the interim views
     - 
     - +3.2 after the tree (1,608 hold buffers)
     - 0
     - 0 after iteration 21; no signal VIA67 within 1 um of the west or east edge
     - 
     - 
   * - lanes6 and lanes6_eco, fourth pass, rebuilt on a new machine; ECO with estimated wires on new nets (fourth_pass.rst)
     - 324fb3d (eco.tcl, eco_wires.tcl)
     - GDS of lanes6 and lanes6_eco; full sign-off of lanes6_eco, SIGNOFF OPEN (26 passed; slack and electrical open)
     - -19.0 before routing (estimated wires); -86.2 on the rerouted wires (u_rate_est/net34304 routed again longer), -26.6 after the SLVT step and in sign-off (12 endpoints)
     - -0.089; -2.441; -0.182
     - +4.7
     - 0
     - 38,354 after iteration 0, 0 after iteration 8 (21,836 nets rerouted)
     - 1,317 cells changed, 418 to SLVT; 23 slew pins in sign-off
     - 19,224
   * - lanes6_eco2, second ECO round on the fourth pass: useful skew first, routing in a session of its own (fourth_pass.rst)
     - 87dae77, 5d1f536 (eco.tcl, eco_route.tcl, eco_route.sh, eco_vt.tcl)
     - GDS; full sign-off, SIGNOFF PASS (28 passed)
     - +4.3 before routing (estimate); -4.5 on the rerouted wires, +3.0 after three skew buffer flavor swaps, +2.95 in sign-off
     - 0.000; -0.011; 0.000
     - +7.0 (162 ECO hold buffers); +7.04 in sign-off
     - 
     - 16,523 after iteration 0, then 1,433, 90, 8, 7, 7 and 0 (5,170 nets rerouted; two earlier sessions stopped on DRT-1231)
     - 144,262 placed; 241 cells changed (57 slew buffers, 6 skew buffers)
     - 19,244
   * - rdo_column on the views of the block, 6_final of lanes6_eco2 (fourth_pass.rst)
     - c126767
     - GDS; full sign-off, SIGNOFF OPEN (27 passed; parasitics open on its tool: row)
     - +10.8 in sign-off
     - 
     - +36.5 in sign-off
     - 0
     - 0 after routing; drc passes in sign-off (no V6 marker)
     - 
     - 222
   * - lanes6_eco3, clock round on the second ECO round: SLVT clock cells behind the 33 latest clock gates (fourth_pass.rst)
     - 1709b4a (eco_clock.tcl)
     - GDS; full sign-off, SIGNOFF PASS (28 passed)
     - +2.95 in sign-off
     - 0.000
     - +7.04 in sign-off
     - 
     - no new wires (flavor swaps only)
     - 144,262 placed; 130 clock cells to SLVT; clock skew 75.3 ps, insertion 371.9 ps
     - 19,244
   * - rdo_column on the views of the block, 6_final of lanes6_eco3 (fourth_pass.rst)
     - 1709b4a
     - GDS; full sign-off, SIGNOFF OPEN (27 passed; parasitics open on its tool: row)
     - +11.5 in sign-off
     - 
     - +36.2 in sign-off
     - 0
     - 0 after routing; drc passes in sign-off
     - 
     - 223
   * - rdo_column built again: a clock buffer at each copy's clk pin, rst_n's bound from clk's edge (fourth_pass.rst)
     - 90c33ec (post_cts.tcl, rdo_column.sdc, flat_spef.py)
     - GDS; full sign-off, SIGNOFF OPEN (27 passed; parasitics open on its tool: row); flat timing passes all four runs
     - +12.7 in sign-off
     - 
     - +37.2 in sign-off
     - 0
     - 130 after iteration 0, 0 at the end; drc passes in sign-off
     - 
     - 219
   * - rdo_column on the views of c9dc38a: budget clock checked at SS, TT and FF, flat timing judged over all path groups (column_budgets.rst)
     - c9dc38a (views), flat_timing.tcl after e0318f6
     - column not built again; full sign-off, SIGNOFF OPEN (27 passed; parasitics open on its tool: row); flat timing passes all four runs
     - +12.7 in sign-off; flat column inputs +17.5 (read +340.8 before, the rst_n bound's group)
     - 
     - +37.2 in sign-off; flat column inputs +35.6 at FF
     - 
     - 
     - 
     - 
   * - lanes6t, fifth pass, first run: new clock tree, pass-through placed by script (fifth_pass.rst)
     - 7ca1fd9
     - tree stage; a trial global route read the clock at up to 491.0 ps, so the run was stopped in its global route
     - -27.2 after the tree
     - 
     - +9.7
     - 
     - 
     - 
     - 
   * - lanes6t, fifth pass, second run: clock gate clones cut by span (fifth_pass.rst)
     - 85a94f5
     - detailed route, stopped in its fifth iteration with 2,423 markers (2,343 rect-only on M5 from double-width trunks); clock 241.3 to 305.8 ps on a trial global route
     - -22.6
     - 
     - 772 hold buffers (figure not reported)
     - 0
     - 
     - 140,166
     - 
   * - lanes6t, fifth pass, third run: trunk rule on double spacing only (fifth_pass.rst)
     - fcd07eb
     - detailed route, clean in seven iterations (1 h 19 min, 10 threads); clock 306.6 ps insertion, 66.9 ps skew routed and extracted; 0 pass-through registers outside the gap
     - -23.2 at global route, -41.8 routed
     - -1.22 routed
     - +1.1 routed (358 hold buffers at global route)
     - 0
     - 0
     - 
     - 
   * - lanes6t_eco, first ECO round of the fifth pass (fifth_pass.rst)
     - a058223
     - 28 slew nets split, 226 hold buffers, 6,933 nets routed again (one router restart on DRT-1231), 128 cells to SLVT; clock 306.7 ps, 66.9 ps
     - -8.3 (five u_decide registers on one leaf)
     - -0.04
     - +5.5
     - 
     - 0
     - 
     - 
   * - lanes6t_eco2, second ECO round of the fifth pass (fifth_pass.rst)
     - a058223
     - one skew buffer for four entry_dct_lower registers, 117 hold buffers, 2,954 nets routed again (one router restart); clock 306.7 ps, 67.1 ps; full sign-off: SIGNOFF FAIL, 27 passed, failed slack and record
     - -10.5 (u_decide/copy_dct[1], SLVT throughout)
     - -0.01
     - +9.22 at FF
     - 
     - 0
     - 141,770
     - 18,893
   * - lanes6, make signoff from a fresh clone, stopped in the second ECO round (make_signoff.rst)
     - 4ea4690
     - first ECO round; every figure of the tree stage, global route, detailed route and first ECO round equals the fifth pass's (lanes6t, lanes6t_eco); clock 306.7 ps, 66.9 ps
     - -23.2 at global route, -8.3 after the first ECO round
     - -0.04 after the first ECO round
     - +5.5 after the first ECO round
     - 0
     - 0
     - 141,355 routed
     - 
   * - lanes6_eco2, second ECO round of the make signoff chain, skew buffers sized by measured delay (make_signoff.rst)
     - 216bc22
     - one BUFx3 SLVT skew buffer for copy_dct[1] and four entry_dct_lower registers, 117 hold buffers, 2,786 nets routed again (one router restart); clock 306.7 ps, 67.1 ps; full sign-off: SIGNOFF PASS, 27 passed (--record)
     - +10.7 before routing (estimate), +7.6 routed and in sign-off (u_decide/copy_dct[1] to sum_low[30])
     - 0.000
     - +8.9 at FF
     - 
     - 0
     - 141,770
     - 18,893

Bench runs on the RTL are recorded in bench.rst, the coverage and mutants runs in coverage.rst and mutants.rst, and unit timing estimates in rtl_timing.rst. Own checks are recorded in scan_shift.rst, fourstate.rst, compare_views.rst and clock_tree.rst.
