ECO stage on the routed second pass
===================================

The ECO stage (``make eco``, flow/bergamot_rdo/eco.tcl) takes the routed database of the second pass (6_final of lanes6b, runs/second_pass.rst) and repairs what its partial sign-off left: setup at -67.8 ps on 98 endpoints, 84 pins over the 320 ps slew limit, one clock leaf at 326 ps of clock slew (TT) and the M4 spot found by the routing check. Its result is the variant lanes6b_eco, which takes the flow's final report and GDS steps and is the database that sign-off reads (``-D block_stage=lanes6b_eco``; a clean checkout builds lanes6_eco). Every slack here rests on the SRAMs' typical-only views and is an estimate.

Steps
-----

The script reads 6_final.odb with the block's SDC and the routed wires' parasitics for both corners, then:

#. **Clock leaves.** A leaf whose register clock pins see more than 60 ps of slew at SS has its registers split in two groups by location; a group more than 10 um from the leaf buffer gets a copy of that buffer at its centre, fed from the leaf's branch net, as the SRAM clock pins do after the tree.
#. **Long loaded nets.** repair_design in this session has no parasitics of its own (EST-0027) and found only 4 of the nets that the extracted wires put over the limit. A signal net whose loads see more than 280 ps has its loads split by location into groups of at most 12, each behind a BUFx4f at the group's centre.
#. **Setup repair** (``repair_timing -setup -repair_tns 100``).
#. **Useful skew.** A register that still fails setup, whose clock arrives by 315 ps at SS (so that one more stage, reckoned at 30 ps, keeps it 5 ps inside the 350 ps insertion limit), and whose hold and launched paths have 40 ps more room than it needs, takes its clock through one more buffer (BUFx4 SLVT) fed from its leaf. Then setup repair again.
#. **Hold repair** to the flow's 10 ps margin.
#. Legalization with every unchanged cell locked, removal of every signal wire, global routing of the changed nets into the existing guides, detailed routing with the flow's own arguments, antenna repair, fill, extraction.

In this pass the script extracted the wires itself. Since the third pass (third_pass.rst) the extraction runs first in a session of its own (``eco_extract.tcl``), and eco.tcl removes the wires of the changed nets only, unless ``ECO_REROUTE_ALL=1`` is given or the router stops in pin access.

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

1,365 nets changed. The new nets had no parasitics in these figures (the session's resizer estimates none, EST-0027), so they are optimistic.

Routing and the SLVT step
-------------------------

Detailed routing of every signal net ran on 12 threads with nothing else beside it and ended clean: 1 h 34 min in the router (peak 47.7 GB, with up to 2.6 GB in swap), markers 44,754, 7,609, 6,201, 298, then 2 and 0 in the last iterations. check_antennas found no violation. The whole eco.tcl run took 1 h 49 min.

On the extracted wires (OpenRCX, read for both corners) the routed ECO database read setup -48.1 ps and TNS -0.617 ns at SS, hold +6.0 ps. The second step (eco_vt.tcl) gave 203 cells of the 50 worst paths their SLVT twins in one round; the next round found every cell on the failing paths already SLVT: setup -44.8 ps, TNS -0.230 ns, on 10 endpoints, hold unchanged (+6.0 ps). The step took 9 minutes, and the final report and GDS 10 more.

The ten failing endpoints are all ``u_dct_path/product_third`` registers (-44.8 ps at product_third[1][19] down to -5.1 ps at product_third[2][60]). The worst path starts at the lane-select copy ``g_second[1].u_second`` (clock at 320.0 ps) and runs through its buffers, the 17-bit select mux and the 17 x 4 product of one scale third: 21 cells, every one already SLVT, 627 ps of logic. Every such endpoint has over 100 ps of hold slack and launches paths with over 120 ps to spare, but their clocks already arrive at 306 to 331 ps, so more useful skew would break the 350 ps insertion limit. Closing them needs a change of structure (the select registered into the product stage, or the thirds split further), which is an RTL change under RTL freeze and a new layout, and was not made in this run.

The first sign-off run on that database (60 minutes, ``-j 5``) passed electrical, clocks, power, ir, rtl, gatesim, equiv and 15 more, but its routing check read 31,025 minimum-area markers on M2 and thousands of corner-spacing markers on M2 to M7, drc found M2.S.6 and M3.S.6 corner spacing, and lvs 33 M2 wire ends missing from the GDS. Their cause: OpenRCX rewrites the wires that it extracts, and eco.tcl had written its database after the final extraction. A DEF of the database written right after detailed routing holds 259,884 patch rectangles (M2 minimum-area patches among them); one written after ``extract_parasitics`` holds 2. eco.tcl now writes before it extracts, and eco_vt.tcl reads that SPEF instead of extracting. The stage was taken on from the database saved right after routing (fill and supplies, then eco_vt.tcl, then the final report and GDS), with the same result: 203 cells to SLVT, setup -44.8 ps, TNS -0.230 ns, hold +6.0 ps, and 259,884 patches in the final DEF.

The script also showed that OpenROAD reads a Tcl script as it runs it: an edit to eco.tcl while the run was in detailed routing broke the run's last lines (after the database and SDC were written). The edit only renamed the output, and the database was taken on by hand under the new name (6_0_eco.odb).

Sign-off of the ECO database
----------------------------

``signoff run signoff/bergamot_rdo.toml -D block_stage=lanes6b_eco -j 6 --record`` on 6_final of lanes6b_eco (47 minutes)::

   SIGNOFF OPEN bergamot_rdo (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes but slack, whose one open item is setup in func at SS: -44.8 ps on 10 of 32,003 endpoints (TNS -0.230 ns), listed. Among the passes: routing, drc, lvs, electrical (no slew pin over 320 ps), clocks (clock slew within 60 ps), ir, power (74.01 mW on the workload at TT), rtl, equiv, gatesim (22 of 22), bench (14 of 14), coverage and mutants. Hold passes in every mode and corner (worst +5.0 ps). The figures are in runs/signoff.csv. Slack rests on the SRAMs' typical-only views and is an estimate.

Own scripts on the same database: clock-tree 352.6 ps of insertion (miss, limit 350) and 48.4 ps of skew (pass); scan-shift passes all eight chains of 1,980 flops (its negative case detects the crossed chains); slvt-share 7.4% (10,693 of 145,129 cells); check-flow passes in all three modes; check-floorplan passes but for the listed srams item (62 pass-through registers outside the gap); check-twins passes (264 twins); compare-views misses as listed (up to 63.6 ps at SS). The column was rebuilt on the ECO block's views with the broadcast port buffers and a 65 ps hold margin (28 minutes to GDS); its sign-off and flat timing on that build have not run. Flat timing on the previous column build (50 ps margin) read -3.9 ps of hold at FF on pt_in_data[98] and -12.5 ps on rst_n's budget in shift mode at SS, with the pass-through between copies passing setup and hold in both modes at both corners.
