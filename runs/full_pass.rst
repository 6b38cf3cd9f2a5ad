First full pass of the frozen RTL
=================================

The pass takes the RTL of ffcd367 (RTL freeze), the third placement (runs/third_placement.rst, ``3_place`` of lanes6, placed on 3 to 4 threads) and the flow of main through the clock tree, global and detailed routing, the final stage, the ECO stage and GDS, on 6 to 8 threads. Slack figures rest on the SRAMs' typical-only views and are estimates.

Clock tree
----------

Two trees were built on the same placement. The first (655b678) cloned the 41 clock gates into 91 by location and gave each SRAM clock pin a copy of the nearest leaf buffer. Repair after the tree (setup on the worst path only, then hold) and our check (``make clock-tree CLOCK_STAGE=4_cts``, SS alone, placement parasitics, clock wires as M5 and M6) read:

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
