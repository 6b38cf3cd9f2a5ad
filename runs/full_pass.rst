First full pass of the frozen RTL
=================================

The pass takes the RTL of ffcd367 (RTL freeze), the third placement (runs/third_placement.rst, ``3_place`` of lanes6, placed on 3 to 4 threads) and the flow of main through the clock tree, global and detailed routing, the final stage, the ECO stage and GDS, on 6 to 8 threads. Slack figures rest on the SRAMs' typical-only views and are estimates.

Clock tree
----------

Two trees were built on the same placement. The first (655b678) cloned the 41 clock gates into 91 by location and gave each SRAM clock pin a copy of the nearest leaf buffer. Repair after the tree (setup on the worst path only, then hold) and the project's check (``make clock-tree CLOCK_STAGE=4_cts``, SS alone, placement parasitics, clock wires as M5 and M6) read:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins, arrival at SS
     - Skew
     - Setup after repair
     - Hold buffers
   * - 1: gate clones, SRAM leaf copies (655b678)
     - 247.3 to 341.6 ps
     - 94.3 ps (fail)
     - -67.2 ps, TNS -27.5 ns, 886 endpoints
     - 2,063
   * - 2: as 1, with 49 gate delay buffers (fd63276)
     - 290.4 to 341.6 ps, mean 311.5 ps
     - 51.2 ps (pass)
     - -29.4 ps, TNS -9.2 ns, 558 endpoints
     - 6,450

On the first tree the SRAMs were no longer the latest sinks (the copy of the leaf buffer took the north-east 256x32 from 337.0 ps on the second placement into the body of the arrivals), but the registers behind the clock gates arrived from 214 ps and the ungated registers from 290 ps. The builder balances the gates' clock pins, not the registers one or two levels below them. The worst setup path ran from an ungated DCT register (clock at 297.0 ps) into a gated one (213.7 ps)::

   clkbuf_leaf_11_clk/Y (BUFx16f_ASAP7_75t_SL)                 1044.7
   u_dct_path/u_column_gate/u_icg_clone5/GCLK (ICGx1_ASAP7_75t_L)  1069.7
   clkbuf_3_2__f_u_dct_path/column_clock_clone5/Y               1121.2
   u_dct_path/coefficient[0][50]$_DFFE_PP_/CLK                   1122.7
   slack (VIOLATED)                                               -67.2

The second tree adds, after the tree is built and before repair, a BUFx4 (SLVT) on the clock input of every gate whose registers arrive more than half a buffer ahead of the median ungated register (306.8 ps), one a round until none does: 41, 7 and 1 buffers in three rounds. Insertion stays at 341.6 ps (an ungated estimator register), the earliest pin moved from 247.3 to 290.4 ps, and setup after the same repair improved by 38 ps. Hold repair took three times as many buffers: the gated registers now capture later than before, which raises the hold requirement of every path into them.

Global routing
--------------

Global routing of the second tree (17 minutes on 8 threads) ended with no overflow after extra iterations, with less capacity offered on M2 (0.60) and M3 (0.45) than on the first tree (0.55, 0.40)::

   Layer   Resource   Demand   Usage (%)
   M2        443327   262819     59.28%
   M3        853182   431718     50.60%
   M4        961471   324961     33.80%
   M5       1069908   228333     21.34%
   M6        808074    70623      8.74%
   M7        818404    21231      2.59%

The first tree had routed with 58.17% on M2 and 48.43% on M3 of the larger capacity; the lower offer moved demand up only a little. No antenna violation was found after global routing.

Detailed routing
----------------

Detailed routing ran on 8 threads with no other flow run beside it. The first iteration took 49 minutes, rose to 39.8 GB of memory and ended with 37,877 markers (51,033 in 76 minutes on the first placement), most on M2 and M3 at pin access::

   Viol/Layer      M1     M2     V2     M3     V3     M4     M5
   EOL              0   1633      0    211      0    220     39
   Metal Spacing  173    724      0   1536      0    380    337
   Recheck         23   6999      0   4688      0   1206    253
   Short            0   1947     47    400     28    395    330
   eolKeepOut       0  12807      0    775      0   1068    204

The later iterations read:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Markers after it
   * - 0
     - 49 min (peak 39.8 GB)
     - 37,877
   * - 1
     - 72 min (peak 42.3 GB)
     - 5,705
   * - 2
     - 43 min
     - 4,480, of them 1,698 end-of-line keep-outs on M2
   * - 3
     - 26 min
     - 103

Iterations 4 to 6 left 21, 13 and 0 markers. Detailed routing took 3 h 50 min in all (3 h 37 min in the router, peak 42.3 GB), with 773,127 um of wire and 1,449,981 vias, and no antenna violation after it.

Final stage and GDS
-------------------

Fill, the final report (extraction of 141,755 nets) and the GDS merge took 9 minutes. The flow's own drop analysis in the final report, fed as the platform sets it up, read 4.39% on VDD and 29 mV on VSS; sign-off's ``ir`` check with the block's bumps is the figure that counts. The SRAMs are empty cells in the GDS, as the platform ships no layout for them.

Clock tree on routed wires
--------------------------

``make clock-tree CLOCK_STAGE=6_final`` (SS alone, extracted 6_final.spef)::

   clock_tree: 15845 clock pins, arrival 290.6 to 399.3 ps, mean 327.6 ps
   clock_tree: earliest u_ts_path/square_half[0][21]$_DFF_P_/CLK, latest u_dct_path/coefficient[0][0]$_DFFE_PP_/CLK
   FAIL insertion: 399.3 ps, over 350 ps
   FAIL skew: 108.7 ps, over 80 ps

The earliest pin is where the placement estimate had it, but the latest is now a gated DCT register, 57.7 ps later than the estimate's latest pin. The gate delays were sized on the placement estimate with clock wires as M5 and M6; the arrivals behind each gate on the routed database have not been read yet, so it is open whether the routed wires of the gated subtrees or the delays themselves cause the late pins. The tree is over both limits on the routed block (listed in signoff/pending).

Sign-off of the routed block before the ECO
-------------------------------------------

``signoff run signoff/bergamot_rdo.toml -D block_stage=lanes6 -j 6`` on 6_final of lanes6 (fd63276), both modes. The checks that had ended when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, structure, coverage, bench, equiv, grid, lvs, macros, parasitics, power, corners
     - pass (size: 129,040 cells in synthesis)
   * - crossings
     - fail: the configuration declared the reset synchronizer with three stages, while the plan's synchronizer has two and its second stage also resets the input ready flop. With ``stages = 2`` (7dd60e7), ``--only crossings`` on the same database passes 3 of 3.
   * - slack
     - fail: setup -413.8 ps at SS in func (771 endpoints, TNS -41.96 ns), -134.2 ps at TT; hold -18.1 ps at SS, -31.8 ps at TT, -42.7 ps at FF (613 endpoints at FF); the same hold in shift
   * - electrical
     - fail: 614 pins over the 320 ps slew limit at SS, worst 799 ps on the SE pins of the DCT column gate's clones; five scan ports without a port buffer

The worst setup path at SS, from sign-off's report::

   u_rate_est/context_window[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   0.4459
   u_rate_est/place26370/Y (BUFx5_ASAP7_75t_L)     49.3 fF           0.6273
   u_rate_est/_25828_/Y (AND3x1_ASAP7_75t_L)       25.4 fF           0.7559
   u_rate_est/place24979/Y (BUFx6f_ASAP7_75t_L)    69.9 fF           0.8918
   u_rate_est/_25914_/Y (AO32x1_ASAP7_75t_L)                         1.2363
   u_rate_est/cost_term[0][30]$_DFF_P_/D                             1.5691
   slack (VIOLATED)                                                 -0.4138

The flow repaired setup last on placement parasitics after the tree (-29.4 ps) and skipped repair at global route, so the routed nets that grew long (here a 70 fF net with a 344 ps stage behind it, and a 25 fF load on an AND3x1) were never seen by repair. The slew misses on the clock gates' SE pins come from pre_cts.tcl, which connects every clone's SE to the existing scan_en net and adds its load without buffering. Both are work for the ECO stage (repair_design, then setup and hold repair on extracted parasitics), which has not run yet.

Later in the same run: ``gatesim`` passed 22 of 22 (the bench on the synthesized and the final netlist, from three random starts and from all ones), and ``ir`` failed: 1.163% on VDD and 1.316% on VSS against 0.5%, worst at the south-east 256x32 SRAM, fed over the 22 M7 pin shapes of each supply.

The run ended (52 minutes with -j 6) with ``SIGNOFF FAIL``: 22 checks passed (among them drc, which ran the deck on 82 of the die's 408 windows, routing, lvs, grid, gatesim, mutants, sdc, constrained and exceptions), 5 were not applicable (frozen, antenna, rebuilt, levels, faults), and 7 failed: crossings (configuration, fixed since), slack, electrical, ir, clocks (172.2 ps of clock slew at TT on 8 pins, limit 60 ps), rtl (1,142 registers' next states differ from the RTL and 99 RTL registers have no partner, in the DCT path; equiv and gatesim pass, so the difference between the RTL and the synthesized netlist has still to be traced) and record (runs/signoff.csv has no row yet). Its figures: 142,100 placed cells, 56.4% utilization, 73.4 mW on the workload at TT (clock 17.2 mW, SRAMs 22.5 mW), setup slack -413.8 ps (func SS), +24.1 ps (func FF) and +84.1 ps (shift SS), hold -42.7 ps, clock arrival 304.2 ps at SS with 98.9 ps of skew as sign-off measures it.

Views, twins and the column
---------------------------

``make block-views`` wrote the LEF abstract and the Liberty views at SS, TT and FF from 6_final of lanes6, one openroad session a corner. ``make check-twins`` on that abstract: 264 north pins with their south twin on the same layer, x and width. ``make compare-views`` against the block's own STA on the SPEF: off by up to 40.1 ps (setup), 26.6 ps (hold), 18.4 ps (latency), 40.8 ps (latest clock-to-output) and 76.4 ps (earliest clock-to-output, which the view does not hold) at SS; the limit is 5 ps. write_timing_model leaves out the OCV derates, as on the interim views (compare_views.rst).

The column flow on these views (``make column-final``) stopped in its clock tree stage: hold repair at the column's east outputs started at -72.6 ps (rec_data[31]) and reached the resizer's buffer limit (RSZ-0060) after 1,755 buffers at -25.6 ps. The column therefore has no routed database, and flat timing could not run (it failed on the missing column netlist, as it must).

The column's sign-off run (``-D block_stage=lanes6``) passed lock, size, design, bench and coverage; its gate-level run, which keeps the copies as RTL, first failed on the bench's pass-through assertion, which was enabled one edge before three edges of history existed. With that fixed in the bench (59e9356) it fails on an RTL assertion in rdo_decide.sv that fires at time 0 from random register contents, before the synchronized reset arrives (listed as rdo_column:gatesim).

Own checks on the routed block
------------------------------

On 6_final of lanes6 (fd63276): ``make slvt-share``: 142,100 cells, 127,419 LVT, 6,933 RVT, 7,748 SLVT (5.5%, limit 32%). ``make check-floorplan``: utilization 53.2% at first placement (pass); 70 pass-through registers outside the gap between the SRAM sets (fail, listed as check_floorplan.srams). ``make scan-shift`` on the routed netlist: eight chains of 1,980 and 1,981 flops traced and shifted (pass; the same on the third placement's 3_place). The ECO stage has not run, so ``make signoff`` as a whole has not been run from a clean checkout.
