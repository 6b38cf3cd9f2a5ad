Clock tree of the block
=======================

The first tree was built on the placed database of the first placement (``3_place`` of lanes6, RTL of d23c083) with the platform's stock settings apart from the buffer list (BUFx12, BUFx8 in LVT and SLVT, BUFx4 LVT), clock wires estimated as M5 and M6, and the SRAM clock pins taken off the net before the tree and hung on the nearest leaf after it. Its timing repair was cut short for this pass (``TNS_END_PERCENT=0``, no last gasp), since the aim was to reach routing with the flow's scripts.

The tree builder split the clock into a tree for the 41 clock gates, which it treats as macros, and a register tree for the 6,290 ungated registers. Behind the gates, the DCT column gate drove 2,450 registers and the transpose gate 2,016, each with a deep subtree of its own. To balance them the builder put two delay buffers at the root of the register tree::

   clk (in)                        45.2
   delaybuf_23_clk/Y (BUFx12)      90.6
   delaybuf_24_clk/Y (BUFx12)     126.2
   ...
   clkbuf_leaf_187_clk_regs/Y     377.3
   u_tile_buf/u_set0_high/u_macro/clk   410.7

The project's check (``make clock-tree CLOCK_STAGE=4_cts``, slow corner alone, clock wires as M5 and M6) read::

   clock_tree: 13883 clock pins, arrival 333.5 to 429.7 ps, mean 372.8 ps
   FAIL insertion: 429.7 ps, over 350 ps
   FAIL skew: 96.2 ps, over 80 ps

Changes
-------

Three trees were tried on the same placed database with a development script that stops after the tree, in place of the flow's stage:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - Result
   * - first tree, as above
     - 429.7
     - 96.2
     - over both limits
   * - a: clock gates cloned by location (at most 160 registers a clone, 32 clones added), SLVT buffers BUFx16f to BUFx4, leaves of up to 30 registers within 40 um
     - 351.8
     - 88.0
     - kept
   * - b: as a, with ``-balance_levels`` and the SRAMs one level above the leaves
     - 373 (estimate with both corners loaded)
     - 110
     - dropped: the SRAMs then hung on branches 65 to 72 um away, which delayed whole subtrees
   * - c: as a, with ``-no_insertion_delay``
     - 398 (same estimate)
     - 178
     - dropped: the gate tree is then built without the delay behind each gate

Tree a is the flow's tree now (pre_cts.tcl and the CTS settings in config.mk). The gate clones leave each gate a subtree of one or two levels, and SLVT buffers cut about 25 ps a level. The tree is still over both limits on this placement. The earliest registers are ungated DCT registers at 264 ps and the latest sink is the north-east 256x32 SRAM on a leaf 45 um away (352 ps). The register tree still carries three delay buffers at its root (about 75 ps), which the builder adds to match the gate tree.

What is open
------------

- Insertion 351.8 ps against 350, skew 88.0 ps against 80, on the estimate of tree a. The routed figures come from the full run.
- The clock port itself takes 35 to 70 ps, since the BUFx4 that the constraints assume drives about 20 fF of wire to the tree's root. A root buffer at the pin was not tried.

Tree on the second placement
----------------------------

Tree a, built by the same development script on the second placement (RTL of e7ebef3, 3_place of runs/second_placement.rst), cloned the 41 gates into 91 and measured (``make clock-tree`` with ``CLOCK_ODB`` on that database, slow corner, clock wires as M5 and M6)::

   clock_tree: 14876 clock pins, arrival 243.1 to 337.0 ps, mean 282.3 ps
   clock_tree: earliest u_dct_path/dequant_value[3][8]$_DFF_P_/CLK, latest u_tile_buf/u_set0_high/u_macro/clk
   PASS insertion: 337.0 ps, limit 350 ps
   FAIL skew: 93.9 ps, over 80 ps

99% of the clock pins arrive by 304.6 ps. The latest sink is the north-east 256x32 SRAM, whose clock pin faces the channel between the two SRAMs of its set, 38 to 42 um from the nearest register of any leaf. The SRAMs now join the leaf with the register nearest to their pin, not the leaf whose driver is nearest, which shortened the other three SRAM wires from 15.5, 9.8 and 14.0 um to 12.0, 4.3 and 2.4 um, but left this one. A branch of its own, one level above the leaves, is the next step for that SRAM.

Negative case
-------------

``make clock-tree-negative`` on the same database derates the first leaf buffer (``clkbuf_leaf_0_clk``) six times late and must see insertion and skew fail. It did: insertion 439.7 ps (337.0 without the case) and skew 196.6 ps. A derate of three moved insertion only to 347.9 ps, which the case could not tell from a pass, so the derate is six.
