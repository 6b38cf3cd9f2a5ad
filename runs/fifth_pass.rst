Fifth pass: the clock tree built again
======================================

The signed-off block (6_final of lanes6_eco3) misses the clock insertion target of 350 ps at SS by 21.9 ps. On the third pass's tree the tree stage read 335.7 ps and the routed, extracted block 375.4 ps, so the tree was built against an estimate that routing did not keep. This pass calibrates the clock wire estimate first, then builds the tree again from the floorplan, and places the pass-through registers by script.

Clock wire estimate
-------------------

We read the routed clock of the third pass (6_final of lanes6, 1,494 clock nets, 35.7 mm of wire) from its DEF by layer:

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Resistance (ohm/um)
   * - under 20 um
     - 803
     - 38%
     - 46%
     - 8%
     - 4%
     - 3%
     - 0%
     - 37.3
   * - 20 to 60 um
     - 604
     - 22%
     - 33%
     - 17%
     - 18%
     - 9%
     - 1%
     - 30.4
   * - 60 to 150 um
     - 85
     - 3%
     - 6%
     - 7%
     - 45%
     - 34%
     - 5%
     - 18.4
   * - 150 um and over
     - 2
     - 0%
     - 0%
     - 0%
     - 32%
     - 61%
     - 7%
     - 14.4
   * - all
     - 1,494
     - 21.7%
     - 30.3%
     - 13.1%
     - 20.3%
     - 13.0%
     - 1.7%
     - 29.4

The leaf nets, which reach their register pins from M1, run mostly on M2 and M3, while the flow estimated every clock wire as M5 and M6 (about 15.6 ohm/um). Weighted by length with the platform's layer values, the routed clock has 29.4 ohm/um and 0.172 fF/um. The same database read at SS with three estimates and with its SPEF:

.. list-table::
   :header-rows: 1

   * - Clock parasitics on 6_final of lanes6
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
   * - extracted SPEF
     - 297.1
     - 375.4
     - 324.2
   * - estimate, M5 and M6 (the flow until now)
     - 276.6
     - 335.7
     - 300.6
   * - estimate, 25 ohm/um and 0.17 fF/um
     - 290.2
     - 360.7
     - 323.1
   * - estimate, 30 ohm/um and 0.17 fF/um
     - 297.8
     - 374.7
     - 335.0

pre_cts.tcl now sets the clock wire to 29.4 ohm/um and 0.172 fF/um, for the tree builder and every estimate after it. The estimate is pessimistic for the long trunk nets, which route on M5 to M7.

Tree attempts at the tree stage
-------------------------------

Each attempt ran the flow's tree stage (cts.tcl with pre_cts.tcl and post_cts.tcl, repair included) on the third pass's placement (3_place of lanes6) in a development variant, and was read at SS with the calibrated estimate (a development script, slow corner alone).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Earliest (ps)
     - Median (ps)
     - 99% (ps)
     - Latest (ps)
     - Setup after repair (ps)
   * - third pass's tree (4_cts of lanes6)
     - 297.8
     - 
     - 
     - 374.7
     - -41.6
   * - a: each clock gate drives its registers through one level of leaf buffers (at most 24 within 16 um), gate at the center of its leaves, tree built from a root buffer's net alone (``-clk_nets``), leaves of 30 within 40 um
     - 273.4
     - 302.0
     - 347.1
     - 356.0
     - -36.5
   * - b: as a, leaves of 24 within 16 um
     - 269.4
     - 307.9
     - 347.1
     - 356.0
     - -35.8
   * - c: as a, gates cloned at 96 registers in place of 160, gated leaves of 24 within 40 um, a buffer beside the clk pin driving the root buffer, trunk nets on a double width and spacing rule
     - 267.8
     - 297.6
     - 351.2
     - 352.4
     - -36.5

Attempts a and b showed where the time goes. The tree builder moved the root buffer from the pin to the center of the sinks, so the port net (23.2 fF over 120 um) cost 63.4 ps behind the SDC's driving cell. The 16 um limit split the u_config word gates into up to 16 leaves of four registers, so a gate drove 58 fF at 138 ps of slew, and its leaves took 74.5 ps. No delay buffers were inserted in either attempt, since the gated branches are now as short as the register tree.

In attempt c the clk port sees 2.6 fF (4.5 ps), the gates drive four leaves or fewer, and the latest pins are the tile buffer's registers behind the drain gate in the east. Their path crosses the block from the west-edge pin, and the estimate charges the calibrated leaf resistance to the 120 um trunk from the pin buffer to the root buffer (64.0 ps) and to the long macro-tree nets. Those nets route on M5 to M7 at double width, so the estimate at this stage reads high there, and the figure after global and detailed routing decides. Attempt c went into the fifth pass.

Fifth pass, first run
---------------------

The pass (variant lanes6t) started from synthesis, which gave the netlist of the third pass again, line for line apart from the source paths. A first start had made the layout stages synthesize again with their own cell list, RVT and SLVT included, because the SDC had changed; it was stopped in global placement, and synthesis now runs ahead of every layout stage from its own target.

After the tree stage and its repair the estimate read setup -27.2 ps (third pass -41.6 ps) and hold +9.7 ps, and the clock at SS read 269.2 to 351.5 ps on the calibrated estimate. A trial global route of that database in a session of its own (pin access, global route, ``estimate_parasitics -global_routing``) read 277.5 to 491.0 ps, median 303.0 ps, with the u_config word registers last::

   clkbuf_leaf_12_clk_root/Y (BUFx16f_ASAP7_75t_SL)          38.6   1109.8
   u_config/g_word[28].u_word_gate/u_icg/GCLK (ICGx4)  81.1 fF  227.5 slew  51.8   1161.7

A word's 64 registers lie across the block, and the clones were cut by count alone, so the word gate drove five leaves far apart. The flow's own global route was stopped during its repair (hold -93.6 ps on those registers). Clones are now cut by span as well, at most 40 um, and the run went again from the tree stage.

Fifth pass, second run
----------------------

From the same placement, with clones cut at 96 registers within 40 um (214 gates and clones, 585 gated leaves, 81 gate delay buffers): setup -28.6 ps and hold +9.7 ps after the tree stage's repair. The clock at SS:

.. list-table::
   :header-rows: 1

   * - Clock parasitics on 4_cts of lanes6t
     - Earliest (ps)
     - Median (ps)
     - 99% (ps)
     - Latest (ps)
   * - placement estimate, calibrated clock wire
     - 269.2
     - 293.3
     - 363.7
     - 365.2
   * - trial global route, ``estimate_parasitics -global_routing``
     - 241.3
     - 262.5
     - 301.4
     - 305.8

The placement estimate now reads 60 ps higher than the global route, although it matched the routed third pass within 1 ps. The difference is in the long nets of the tree, which the calibration charges at the leaf nets' 29.4 ohm/um. With global-route parasitics the 120 um from the pin buffer to the root buffer takes 33.4 ps (55.3 ps estimated), and the macro tree's leaf nets toward the east 43.9 ps (74.2 ps). The latest pins at global route are DCT column registers behind a clone of the column gate::

   clkpin_buf/Y                    19.8    932.2
   clkroot_buf/Y                   33.4    965.6
   clkbuf_0_clk_root/Y             19.1    984.7
   clkbuf_1_0_0_clk_root/Y         25.9   1010.6
   clkbuf_2_0_0_clk_root/Y         26.0   1036.6
   load_slew30281/Y   48.6 fF      28.0   1064.6
   clkbuf_leaf_3_clk_root/Y        43.9   1108.5
   u_dct_path/u_column_gate/u_icg_clone4/GCLK   33.7   1142.2

So the tree is judged at global route, where the layers are those that the router will use.

Global route of the second run
------------------------------

``make grt BLOCK_VARIANT=lanes6t`` (8 threads, 34 minutes): no overflow (M2 58.6%, M3 50.9%, M4 33.7%, M5 22.0%, M6 9.8%, M7 5.0%), 1,042,980 um of wire. The repair on every failing endpoint with a 10 ps setup margin ended with 759 hold endpoints mended by 772 buffers (1,410 on the third pass) and setup -22.6 ps at the decision unit's entry_dct_lower registers, which close through a mux, a three-operand add and a 33-bit compare in one cycle (third pass -47.9 ps on 7 endpoints)::

   [INFO RSZ-0045] Inserted 188 buffers, 3 to split loads.
   [INFO RSZ-0051] Resized 3067 instances: 846 up, 0 up match, 0 down, 2221 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 772 hold buffers.
   [INFO FLW-0009] Clock clk slack -22.620

Detailed routing started from this database with 10 threads.

Detailed route of the second run
--------------------------------

``make finish BLOCK_VARIANT=lanes6t BLOCK_CORES=10`` from that global route, peak 41.1 GB. The markers fell more slowly than on the third pass, and the rest after the fourth iteration were almost all one kind on M5:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Markers, fifth pass
     - 48,068
     - 11,913
     - 10,788
     - 3,343
     - 2,423
   * - Markers, third pass
     - 42,754
     - 7,696
     - 6,134
     - 303
     - 19

::

   Viol/Layer          M2     M3     V3     M5     M6     V6     M7
   Metal Spacing        1     10      0     21      8      0      0
   Rect Only            0      0      0   2343     28      0      2

The trunk rule asked for double width on M5 to M7, and the kit's width tables allow none there: M5 takes 0.024 um and then 0.12 um, M6 and M7 0.032 um and then 0.16 um. Every wide trunk segment therefore broke a width rule that the router cannot mend, and the route was stopped in its fifth iteration. The trunk rule now keeps the default width and doubles the spacing on M5 to M7, as the tree builder's own rule does, and the run went again from the tree stage. The trunk's lower resistance that the double width was meant to give is not available in this kit short of five times the width.

Third run
---------

From the same placement with the trunk rule on double spacing only (304 trunk nets), ``make grt BLOCK_VARIANT=lanes6t BLOCK_CORES=12``: the tree stage's repair read setup -28.6 ps and hold +9.7 ps as before, and global route had no overflow (M2 58.6%, M3 50.9%). Its repair ended at setup -23.2 ps, again at the decision unit's entry_dct_lower registers, and inserted 358 hold buffers for 1,049 endpoints::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1049 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 358 hold buffers.
   [INFO FLW-0009] Clock clk slack -23.226

Detailed routing, the ECO round and sign-off of this database have not run. The routed clock figure of the new tree is therefore still open.
