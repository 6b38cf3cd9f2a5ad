make signoff of 4ea4690, and the second round at 216bc22
=========================================================

``make signoff`` from a fresh clone of 4ea4690 on a new machine, with an empty HOME and no other environment (``env -i``, PATH alone), started at 18:56 UTC. scripts/signoff.sh pins each layout stage to the thread count that built the fifth pass (runs/fifth_pass.rst): placement 8, the tree and global route 12, detailed route 10, the ECO rounds 12. The run builds 6_final of lanes6_eco2, the database that both sign-off configurations name by default.

The question it answers: does the chain that ``make signoff`` builds repeat the fifth pass (variant lanes6t), which the same flow files built stage by stage, so that the figures of lanes6t_eco2 are the figures of this chain?

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Step
     - Time
     - This run (lanes6)
     - Fifth pass (lanes6t)
   * - synthesis, floorplan, placement (8 threads)
     - 20 min 27 s
     - 3_place written
     - the same flow files
   * - tree and global route (12 threads)
     - 47 min 40 s
     - 41 gates and 173 clones, 585 gated leaves, 304 trunk nets, 81 gate delay buffers; after the tree's repair setup -28.62 ps, hold +9.72 ps; global route: no overflow, 1,012,939 um, 358 hold buffers, setup -23.226 ps
     - 214 gates and clones, 585 leaves, 81 gate delay buffers; -28.6 ps, +9.7 ps; no overflow, 358 hold buffers, -23.2 ps
   * - detailed route and final stage (10 threads)
     - 79 min 25 s
     - 41,576 markers at iteration 0, 0 after seven iterations, 767,015 um; peak 44.6 GB; 141,355 cells
     - 41,576 to 0 in seven iterations
   * - ``make clock-tree`` on 6_final of lanes6
     - 1.5 min
     - insertion 306.6 ps, skew 66.9 ps at SS
     - 306.6 ps, 66.9 ps
   * - first ECO round, ``make eco`` (12 threads)
     - 1 h 44 min
     - 341 cells changed, 6,933 nets routed again; the router stopped on DRT-1231 at u_dct_path/square_half[0][2]/SI and eco_route.sh ran it again (19,065 markers to 0); after routing setup -15.5 ps, hold +5.5 ps; 128 cells to SLVT: setup -8.3 ps (TNS -37.0 ps)
     - 341 cells, 6,933 nets; the same pin and restart, 19,065 markers to 0; -15.5 ps, +5.5 ps; 128 cells: -8.3 ps (TNS -37.0 ps)
   * - ``make clock-tree`` on 6_final of lanes6_eco
     - 1.5 min
     - insertion 306.7 ps, skew 66.9 ps at SS
     - 306.7 ps, 66.9 ps
   * - second ECO round, ``make eco2`` (12 threads), repair session
     - 
     - one skew buffer, 132 cells changed, 2,954 nets to route again; the router stopped on DRT-1231 at u_config/g_word[31].entries[14]/SE, and the second routing session started from 9,194 markers
     - one skew buffer, 132 cells, 2,954 nets; the same pin and restart, 9,194 markers

Every figure compared above is the same in both runs, to the last digit printed, from the tree stage to the second ECO round's restarted routing, both rounds' router restarts included. The second ECO round started at 23:17 UTC; its repair session and the first iteration of its restarted routing repeated the fifth pass's, and the run was stopped while that routing ran, so its routed figure, the sign-off, the column, the own scripts and the hand-off set did not run. Since the chain repeats up to the second round's routing, the second round's figures are taken from lanes6t_eco2 (runs/fifth_pass.rst): setup -10.546 ps at SS on u_decide/copy_dct[1], SIGNOFF FAIL with 27 passed, failed slack and record. The second round below, at 216bc22, replaces it.

Timing of the chain on this machine: 2 h 28 min to the routed database and 1 h 44 min for the first ECO round, both with a fixed thread count. With the fifth pass's 1 h 35 min for the second round and about 1 h 15 min for the sign-off runs, the views, the column and the checks side by side, a whole ``make signoff`` takes about seven hours.

Second ECO round with measured skew buffers (216bc22)
-----------------------------------------------------

The same folder was taken to 216bc22, whose second round sizes each skew buffer by its measured delay (ECO_SKEW_MEASURED=1, flow/bergamot_rdo/eco.tcl, USEFUL SKEW). The change leaves the first round as it was: with no failing register when its skew step runs, it takes no buffer in either version, so 6_final of lanes6_eco stands. ``make eco2 BLOCK_VARIANT=lanes6 BLOCK_CORES=12`` then ran from lanes6_eco, started at 01:25 UTC. The eco.tcl that ran differs from 216bc22's by one log line and a comment only. The checkout had made eco.tcl newer than the databases, so their dates were set again in build order (lanes6, lanes6_eco, lanes6_eco2). ``make signoff`` (``env -i``, empty HOME) then found the four layout stages built (``make -n`` named no tool; the final stage of lanes6 wrote its GDS again from its database) and ran the sign-off, the views, the column and the own scripts side by side, from 03:15 UTC.

Second round (1 h 49 min, 12 threads):

- repair session: 3 slew nets split by 5 buffers; one skew buffer takes the five registers of clknet_leaf_153_clk_root_regs (u_decide/copy_dct[1] and entry_dct_lower[0..3][2]). On the estimated wires it was tried as BUFx2, BUFx3 and BUFx4 in RVT, LVT and SLVT; the worse of setup at D and launched slack read from min(-8.3, 29.4) without it to min(7.3, 11.8) as BUFx3 SLVT, which it kept (BUFx2 RVT: 23.8 and -8.9; BUFx4 LVT: 17.9 and -0.5). Worst setup on the estimate -8.3 ps before the buffer, +6.0 ps after it, +10.7 ps after setup repair; 117 hold buffers; 125 cells changed and 2,786 nets routed again;
- routing: the router stopped on DRT-1231 at u_config/g_word[31].entries[14]/SE, the same pin as in the fifth pass's second round, and eco_route.sh ran it again (54 cells near the pin, 93 nets): 8,738 markers to 0 in six iterations, peak 45.4 GB;
- after routing: setup +7.6 ps, hold +8.9 ps; eco_vt.tcl found nothing to swap.

The routed figure fell 3.1 ps short of the estimate, against 12.4 ps in the fifth pass's second round, where the path to copy_dct[1] kept its early clock.

Results on 6_final of lanes6_eco2:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``signoff run signoff/bergamot_rdo.toml -j 6 -D block_stage=lanes6_eco2 --record`` (30 min)
     - SIGNOFF PASS, 27 passed; not applicable: lock (no lock beside the clone), frozen, antenna, rebuilt, levels, faults, record (written). Setup +7.6 ps at SS (u_decide/copy_dct[1] to sum_low[30]), hold +8.9 ps at FF, 65,130 endpoints timed; power 71.06 mW; IR 0.26% on VDD and 0.28% on VSS; wire 767,485 um; 141,770 cells
   * - the make signoff's own block run, before it (``--out build/signoff/bergamot_rdo``)
     - SIGNOFF FAIL, 26 passed: slack failed only on its stale pending row ("nothing fails under the pending row bergamot_rdo:slack: remove the row"), with every timing item passing; record open on the old figures. Both rows left signoff/pending before the run above
   * - ``make clock-tree`` on 6_final
     - insertion 306.7 ps, skew 67.1 ps at SS
   * - ``make check-floorplan``
     - all five items pass, 0 pass-through registers outside the gap
   * - ``make check-flow``, ``make slvt-share``
     - pass in the three modes; 9,568 SLVT cells of 141,770 (6.7%, limit 32%)
   * - ``make scan-shift`` and its negative case
     - 8 of 8 chains shift 2,000 bits through 1,984 flops; the crossed chains fail
   * - ``make fourstate`` and its negative case
     - pass; the run without reset fails
   * - ``make block-views``, ``make column-final``
     - written; the column routed
   * - ``make check-twins`` and its negative case
     - 264 north pins of the abstract have their south twin on the same layer, x and width; the negative case fails
   * - ``make compare-views`` and its negative case
     - every item within 0.00 ps at SS, TT and FF (744 setup, 742 hold, 750 latest and 750 earliest clock-to-output values, latency, a top's reading); the edited views fail
   * - ``make flat-timing`` and its negative case
     - all four runs pass (func and shift, SS and FF): column input setup +14.0 ps at SS in func, the least figure; pass-through setup +444.5 ps and hold +65.4 ps at worst; the worst path inside the copies is the block's (+7.6 ps at SS, u_plane2/u_decide/sum_low[30]); the over-budget case fails
   * - the make signoff's own column run (``--out build/signoff/rdo_column``)
     - SIGNOFF FAIL, 25 passed: levels failed because the block's report beside it was the run with the stale row; record failed on the column's moved figures (cell area 205.71 against 218.98 um2, power 214.67 against 222.67 mW); parasitics open
   * - ``signoff run signoff/rdo_column.toml -j 6 -D block_stage=lanes6_eco2 --record``, with the block's passing run in build/signoff/bergamot_rdo
     - SIGNOFF OPEN, 26 passed; open: parasitics, the tool: row, on the same 528 abutted pass-through nets (signoff 1.6d); not applicable: lock, frozen, antenna, rebuilt, goals, faults, record (written). Setup +10.9 ps at SS, hold +53.3 ps at FF; IR 0.66% on VDD and 0.40% on VSS
   * - ``make handoff``
     - 15 files and MANIFEST in build/handoff/bergamot_rdo
   * - ``make handoff-check`` in the make signoff
     - failed: it read the sign-off runs' files under the folders that they were written to (build/signoff/bergamot_rdo_record, build/signoff/rdo_column_record), which had been renamed to the default folders so that the column's levels check read the passing block run
   * - ``make handoff-check`` again, with links from the runs' own folder names
     - 31 items passed and none failed (files, netlist, GDS, and setup and hold of both modes at SS, TT and FF equal to sign-off's within 0.00 ps) when it was stopped, before its last items, as the session ended; ``handoff-check-negative`` did not run after it. Not passed as a whole

Verdict: the design is not signed off. The block's SIGNOFF PASS and the column's SIGNOFF OPEN come from separate ``signoff run`` calls after the make signoff's own runs failed (the stale pending row; levels and record), the second round ran by hand with dates set back, and the column's parasitics row is a fault of the command.

Still open on this chain: no single ``make signoff`` has run from an empty folder to the end (about seven hours); the second round's router still stops once on DRT-1231 at u_config/g_word[31].entries[14]/SE (about 30 minutes); ``make handoff-check`` has not passed as a whole on the current set; the column's parasitics row is a tool: row.
