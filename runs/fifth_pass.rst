Fifth pass: the clock tree built again
======================================

The block of the then recorded passing run (6_final of lanes6_eco3) misses the clock insertion target of 350 ps at SS by 21.9 ps. On the third pass's tree the tree stage read 335.7 ps and the routed, extracted block 375.4 ps, so the tree was built against an estimate that routing did not keep. This pass calibrates the clock wire estimate first, then builds the tree again from the floorplan, and places the pass-through registers by script.

Clock wire estimate
-------------------

The routed clock of the third pass was read (6_final of lanes6, 1,494 clock nets, 35.7 mm of wire) from its DEF by layer:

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

Detailed route of the third run
-------------------------------

``make finish BLOCK_VARIANT=lanes6t BLOCK_CORES=10`` from that global route: clean in seven iterations, 1 h 19 min, peak 44.3 GB. The markers fell as on the third pass, now that no trunk wire breaks a width rule:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Markers
     - 41,576
     - 6,672
     - 5,046
     - 173
     - 9
     - 1
     - 0

On the routed and extracted database (6_final of lanes6t, SPEF from the flow's final stage):

- ``make clock-tree BLOCK_VARIANT=lanes6t CLOCK_STAGE=6_final``: insertion 306.6 ps and skew 66.9 ps at SS, both within their limits (350 ps and 80 ps) and under the 330 ps aimed at. The third pass's tree read 375.4 ps at the same point, so the new tree saves 68.8 ps routed, and the trial global route's 305.8 ps was kept within 1 ps.
- ``make check-floorplan BLOCK_VARIANT=lanes6t PLACED_STAGE=6_final``: all five items pass, with 0 of the 264 pass-through registers outside the gap between the SRAM sets.
- Setup -41.8 ps (TNS -1.22 ns), hold +1.1 ps and 34 slew pins over 320 ps (worst 345.4 ps on u_rate_est loads), as the first ECO round read the extracted wires before its repair.

First ECO round
---------------

``make eco BLOCK_VARIANT=lanes6t BLOCK_CORES=12`` (variant lanes6t_eco), routing in a session of its own:

- repair: 28 slew nets split by 66 buffers, 58 cells resized, 226 hold buffers, no useful-skew buffer (no endpoint failed on the estimate when the skew step ran); 341 cells changed, and 6,933 nets routed again with the neighbours within 0.3 um;
- routing: the first session stopped after its first iteration on DRT-1231 at u_dct_path/square_half[0][2]/SI, and eco_route.sh ran it again with that cell's surroundings routed again: 19,065 markers to 0 in eight iterations. The two sessions took 1 h 27 min in all;
- after routing: setup -15.5 ps, hold +5.5 ps; eco_vt.tcl gave 128 cells SLVT twins: setup -8.3 ps (TNS -37.0 ps);
- ``make clock-tree BLOCK_VARIANT=lanes6t_eco``: insertion 306.7 ps, skew 66.9 ps.

The five endpoints left (u_decide/copy_dct[1] and entry_dct_lower[0..3][2], -6.3 to -8.3 ps) share one leaf buffer, clkbuf_leaf_153_clk_root_regs, and their paths run 25 SLVT stages from the decision unit's g_select[1] registers. Slowing that leaf would cost its other registers more than it gains: two of them launch paths with 5.0 and 5.4 ps to spare. The second round (``make eco2``) gives useful skew first, so the entry_dct_lower registers can take a buffer of their own; copy_dct[1] launches a path with 29.4 ps and is left to the setup repair.

Second ECO round
----------------

``make eco2 BLOCK_VARIANT=lanes6t BLOCK_CORES=12`` (variant lanes6t_eco2), useful skew first, limited by the tree's latest register arrival (306.7 ps), so registers arriving up to 315.0 ps may take a buffer:

- repair: 3 slew nets split by 5 buffers; eco_skewbuf_0 takes the four entry_dct_lower registers from clkbuf_leaf_153; copy_dct[1] is kept, since it launches a path with 29.4 ps and a buffer is reckoned at 30 ps; 10 cells resized, 117 hold buffers; setup +1.9 ps on the estimate; 132 cells changed and 2,954 nets routed again;
- routing: the first session stopped after its first iteration on DRT-1231 at u_config/g_word[31].entries[14]/SE, and the second routed clean (9,194 markers to 0 in seven iterations); both took 1 h 03 min;
- after routing: setup -10.5 ps on one endpoint, u_decide/copy_dct[1], hold +9.2 ps; eco_vt.tcl found nothing left to swap, since the path is SLVT throughout;
- ``make clock-tree BLOCK_VARIANT=lanes6t_eco2``: insertion 306.7 ps, skew 67.1 ps, both passing;
- ``make check-floorplan`` on 6_final of lanes6t_eco2: all five items pass, 0 pass-through registers outside the gap.

The path left is the decision unit's, from u_decide/g_select[1].u_select/q[12] to copy_dct[1] through 25 SLVT stages (a select mux, a three-operand add and a 33-bit compare in one cycle), with the launch clock at 252.1 ps and the capture clock at 215.2 ps in the early analysis, of which 17.0 ps come back as common-path pessimism. The estimate had it at +1.9 ps before routing; the routed wires of the cells around it, routed again with them, cost 12.4 ps. Neither round could move it: its capture register launches a path with 29.4 ps, so a skew buffer at the round's 30 ps reckoning breaks that path, and every cell on it is already SLVT.

What the two rounds show for the stages before routing:

- the decision unit's registers need their useful skew where the tree is built, where the paths that they launch can still be repaired, rather than on the routed database;
- each round's router stopped once on a scan flop's pin without access (DRT-1231) after its first iteration, next to a cell that the round changed, and eco_route.sh ran it again; the restart cost 20 to 45 minutes a round;
- each round's routing takes about an hour at 12 threads, since the router's first iteration covers the whole die whatever the number of changed nets.

A ``make signoff`` from a clean checkout runs this whole chain: about 2 h 40 min to the routed database (synthesis 10 min, placement 14, tree 14, global route 36, detailed route 79, final stage 8), 1 h 55 min for the first ECO round and 1 h 35 min for the second on this machine (each with one router restart), before the sign-off runs, the views and the column (about 1 h 15 min side by side). That is about seven and a half hours in all. The clean run waits until the chain closes in one round without a router restart, which would bring it to about five hours.

Sign-off of the second round
----------------------------

``signoff run signoff/bergamot_rdo.toml -j 6 -D block_stage=lanes6t_eco2 --out build/signoff/bergamot_rdo_lanes6t_eco2`` (28 minutes): SIGNOFF FAIL, 27 passed, failed slack and record.

- slack: setup -10.546 ps at SS in func, 1 of 32,190 endpoints (g_select[1].u_select/q[12] to copy_dct[1]), as the ECO read it; hold +9.22 ps at FF; setup at TT +148.6 ps, shift at SS +145.7 ps;
- record: power 71.06 mW and wire 767,448 um against the recorded 73.77 mW and 798,450 um of the recorded database (lanes6_eco3), both lower, and outside the record's tolerance because they belong to another pass;
- clocks: skew 59.6 ps, port skew 34.5 ps at SS (limit 45.5 ps), clock slew 48.6 ps at TT; electrical: no pin over its slew or capacitance limit (worst slew 287.7 ps at SS); ir: 0.26% on VDD and 0.28% on VSS; routing, drc, lvs, equiv, gatesim, coverage, mutants and goals pass;
- 141,770 placed cells (144,262 on lanes6_eco3), cell area 18,893 um2, utilization 56.3%.
