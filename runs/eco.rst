ECO stage on the routed second pass
===================================

The ECO stage (``make eco``, flow/bergamot_rdo/eco.tcl) takes the routed database of the second pass (6_final of lanes6b, runs/second_pass.rst) and repairs what its partial sign-off left: setup at -67.8 ps on 98 endpoints, 84 pins over the 320 ps slew limit, one clock leaf at 326 ps of clock slew (TT) and the M4 spot found by the routing check. Its result is the variant lanes6b_eco, which takes the flow's final report and GDS steps and is the database that sign-off reads (``-D block_stage=lanes6b_eco``; a clean checkout builds lanes6_eco). Every slack here rests on the SRAMs' typical-only views and is an estimate.

Steps
-----

The script reads 6_final.odb with the block's SDC, extracts the routed wires with OpenRCX once and reads them for both corners, then:

#. **Clock leaves.** A leaf whose register clock pins see more than 60 ps of slew at SS has its registers split in two groups by location; a group more than 10 um from the leaf buffer gets a copy of that buffer at its centre, fed from the leaf's branch net, as the SRAM clock pins do after the tree.
#. **Long loaded nets.** repair_design in this session has no parasitics of its own (EST-0027) and found only 4 of the nets that the extracted wires put over the limit. A signal net whose loads see more than 280 ps has its loads split by location into groups of at most 12, each behind a BUFx4f at the group's centre.
#. **Setup repair** (``repair_timing -setup -repair_tns 100``).
#. **Useful skew.** A register that still fails setup, whose clock arrives by 315 ps at SS (so that one more stage, reckoned at 30 ps, keeps it 5 ps inside the 350 ps insertion limit), and whose hold and launched paths have 40 ps more room than it needs, takes its clock through one more buffer (BUFx4 SLVT) fed from its leaf. Then setup repair again.
#. **Hold repair** to the flow's 10 ps margin.
#. Legalization with every unchanged cell locked, removal of every signal wire, global routing of the changed nets into the existing guides, detailed routing with the flow's own arguments, antenna repair, fill, extraction.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What happened
   * - eco 1 (wires of untouched nets kept, 1,292 changed nets routed again)
     - The router's first iteration laid tracks for every net (685,283 vertical wires), since it routes every net from the guides whatever wires it has; the old wires met the new ones, and it reached 1,547,779 markers a third of the way through at 44 GB. Stopped. Since then every signal wire is removed before routing.
   * - eco 2 (useful skew added, every wire removed)
     - Stopped before routing: after repair, 59 pins were still over the slew limit on the extracted wires, on nets that repair_design had not seen. The long-net split was added.
   * - eco 3 (as listed above)
     - the run recorded below

Before routing, eco 3 (worst setup and TNS at SS on the old wires' extraction, new nets without wires; worst hold over both corners):

.. list-table::
   :header-rows: 1

   * - After
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
     - Pins over 320 ps
   * - reading the routed block
     - -67.8
     - -1.915
     - +4.5
     - 111 (both corners)
   * - clock leaves: clkbuf_leaf_7_clk_regs split, 15 registers 25.9 um west to eco_clkbuf_0, 15 registers 25.5 um east to eco_clkbuf_1
     - -67.8
     - -1.915
     - -8.9
     - 111
   * - long loaded nets: 17 nets (41 to 120 loads in the estimator, worst 421.2 ps), 84 buffers
     - -67.8
     - -1.594
     - -8.9
     - 0
   * - setup repair (188 cells resized, 154 of them to another Vt; 84 pin swaps, 2 clones), 5 endpoints left
     - -40.7
     - -0.096
     - -8.9
     - 0
   * - useful skew: 4 registers of u_dct_path/product_third behind 3 buffers; product_third[1][19] (clock at 322.6 ps) kept
     - -21.7
     - -0.037
     - -8.9
     - 0
   * - second setup repair (24 cells resized, 35 pin swaps)
     - -16.6 (2 endpoints)
     - -0.031
     - -8.9
     - 0
   * - hold repair (373 buffers)
     - -16.6
     - -0.031
     - +10.0
     - 0

1,365 nets changed. Detailed routing then ran on 12 threads from 07:17.
