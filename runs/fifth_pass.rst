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
