Fourth pass
===========

The fourth pass rebuilds the block from synthesis of the same RTL (fc9a669) on a new machine, whose cache held no build, on 12 threads, and runs the ECO stage with estimated wires on the nets that it makes. Slack figures rest on the SRAMs' typical-only views and are estimates.

Rebuild
-------

``make eco BLOCK_CORES=12`` from an empty build folder. Synthesis gave 18,554.07 um2, as on the third pass, and the stages up to the tree repeated the third pass's figures exactly (setup -41.6 ps and hold +9.6 ps after the tree, 2,115 hold buffers, 44 gate delay buffers): the block's flow scripts are unchanged before the ECO stage, and the runs repeat at a fixed thread count.

.. STAGES

Where the clock's insertion goes
--------------------------------

The tree of this pass is the third pass's, whose routed insertion (379.2 ps at SS on its ECO database) misses the 350 ps target. On this pass's 4_cts database, with placement parasitics at SS (an estimate), the 15,876 register clock pins arrive at 362.4 ps on average and at 406.2 ps at the latest (u_config/g_word[14].entries[33], behind its word's clock gate). A setup path into that register (report_checks with the clock expanded) shows both trees from the pin:

- the register tree: the clk port net (23.5 fF from the west pin at x = 0 to buffers at x = 40 and x = 122 um) reaches the first buffer at 52.3 ps behind the SDC's driving cell; then delaybuf_14_clk, delaybuf_15_clk and clkbuf_regs_0_clk (94 ps together) before the register tree's own root, clkbuf_0_clk_regs, and six more levels to the leaf at 352.3 ps;
- the gated tree: clkbuf_0_clk, clkbuf_1_1_0_clk, delaybuf_5_clk, delaybuf_4_clk, the leaf, post_cts.tcl's gate delay buffer, the clock gate and two levels behind it.

So about 94 ps of the register tree's insertion are the tree builder's balancing buffers, which put the ungated registers level with the gated branches, and the gated branches carry delay buffers of their own. A tree with fewer levels behind each gate (or the gates nearer the root) would let the balancing buffers go; this needs a new tree, so it waits for the next pass from the tree on, and the two clock-tree rows stay listed.

ECO stage with estimated wires
------------------------------

On the third pass the ECO's repair before routing read setup 0.0 ps, and the extracted route -110.2 ps: every net that the session made (the slew splits, the repair's buffers) was timed with no wire at all, since the session reads the routed nets from their SPEF and the resizer then has no estimate of its own (EST-0027). eco.tcl now sources eco_wires.tcl, which gives each such net an RC tree along the rectilinear minimum spanning tree of its pins, with the platform's signal-wire resistance and capacitance per um, scaled by the median ratio of extracted capacitance to spanning-tree capacitance on every fiftieth routed net, and reads those trees as a partial SPEF for both corners before each repair. A test on the routed gcd design of the flow's examples showed that a partial SPEF read after the full one annotates the new net and leaves the others as read, and a test on the block's synthesized database that the escaped hierarchical names resolve (every annotated driver annotated, no load pin left over).

The first ECO run of this pass read the trees as a partial SPEF alone, once for each corner. With several corners defined, read_spef replaces every parasitic of the corner that it reads (a test on the gcd design with two corners: 13 unannotated drivers before, 444 after), so every routed net lost its wire: setup read +48.7 ps and hold -32.7 ps, and hold repair added about 1,000 buffers against those figures. The run was stopped in its first routing iteration. The trees are now appended to a copy of the routed SPEF, and the whole file is read for each corner; the gcd test then kept every routed net annotated and annotated the new net (0.36 fF). Pins that the session moved to a new net stay in their old net's routed network; the reader skips them (STA-1651), and the old net keeps its whole routed wire until it is routed again, which is pessimistic for the nets that were split.

Further changes in the same stage: repair_design takes the flow's 20% slew and capacitance margins and runs twice, with the estimate between; the setup repair keeps a 10 ps margin (ECO_SETUP_MARGIN) and runs up to three rounds until the estimate passes; the slew split starts at 256 ps (the flow's margin) in place of 280 ps, since u_rate_est/net34304 read under 280 ps before the third pass's ECO and 385.4 ps after it.

ECO run
~~~~~~~

``make eco BLOCK_CORES=12`` on 6_final of lanes6 of this pass (eco.tcl of 324fb3d). The calibration read 915 routed nets: extracted capacitance 0.93 times the spanning tree's (quartiles 0.83 and 1.04).

.. list-table::
   :header-rows: 1

   * - After
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
   * - reading the routed block
     - -58.6
     - -1.499
     - -0.6
   * - splitting 180 nets over 256 ps (679 buffers), new nets with no wire
     - -37.3
     - -1.089
     - -0.6
   * - the same, new nets with estimated wires
     - -39.2
     - -1.121
     - -0.6
   * - repair_design twice (nothing changed)
     - -39.2
     - -1.121
     - -0.6
   * - setup repair, rounds 1, 2 and 3 (10 ps margin)
     - -20.4, -19.0, -20.3
     - -0.099, -0.089, -0.095
     - -0.6
   * - useful skew: none, the five worst registers' clocks arrive at 319 to 323 ps, over the rule's 315 ps
     - -20.3
     - -0.095
     - -0.6
   * - second setup repair
     - -19.0
     - -0.089
     - -0.6
   * - hold repair (345 buffers)
     - -19.0
     - -0.089
     - +10.0

With the new nets timed on estimated wires, repair no longer reads the block as met before routing: the same five registers as in the third pass's sign-off (u_decide/entry_dct_lower[0..3][2] and copy_dct[1]) stay 17 to 20 ps short. 1,317 cells changed; with the 10,940 cells within 0.3 um of them, 21,836 nets lost their wires for the router.

The path that is left
~~~~~~~~~~~~~~~~~~~~~

Those registers are written from g_update in rtl/rdo_decide.sv: a registered one-hot select (update_hot, from u_select) reads one of eight 31-bit entry costs by AND-OR, the cost is added to the distortion or to the rate product's sum and carry vectors, and update_lower is the sign of a 33-bit sum (base, addend, second, the inverted other cost, the carry bits and the path bit) that compares the new cost with the other path's. entry_dct_lower takes that sign in the same cycle, and so does copy_dct when the update is the head's (update_dct in g_copy, a bypass of the entry). The repairs and the SLVT step shorten the cells of this path but cannot take levels out of it: the mux, the three-operand add and the 33-bit carry to the sign are in series in one cycle. Taking the compare into a cycle of its own is an RTL change, which must also move the head's bypass and needs the bench to show that no reader of entry_dct_lower or copy_dct sees it a cycle late; it has not been made.

Column: no M7 at the west and east edges
----------------------------------------

The column's sign-off on the ECO views of the third pass found three V6.S.1-2-3 markers at west-edge M6 input pins: the router had taken each net from its M6 pin up to M7 and back, 0.2 um inside the die, with two VIA67 cuts 36 nm apart. No signal pin of the west or east edge is on M7, so flow/rdo_column/pre_global_route.tcl now blocks M7 for signals within 1 um of both edges (and fails if a signal pin on M7 lies there).

A development run of the column on interim views written from this pass's 4_cts database (``make block-views BLOCK_VIEW_STAGE=4_cts.odb``, then ``make column-final COLUMN_CORES=3``; its first try on 3_place views, whose clock arrives at 0 ps, stopped in hold repair with RSZ-0060 after 1,760 buffers) routed with no overflow in global routing and ended detailed routing clean after 21 iterations. Its routed DEF, read by a short script outside the repository, holds 662 signal VIA67 cuts, none within 1 um of the west or east edge (36 within 12 um, which shows that the script finds them). That run has no block GDS, so sign-off's drc has not read it; the column's sign-off on the views of this pass's ECO database will.

After routing
~~~~~~~~~~~~~

Detailed routing of the 21,836 nets ended clean: markers 38,354 after iteration 0, then 5,080, 3,384, 228, 39, 10, 9, 9 and 0 (about 1 h 50 min on 12 threads; the session held up to 62 GB with swap in use, against 47.3 GB on the third pass, since it kept two corners of the routed design's parasitics). No antenna violation.

On the extracted wires setup read -86.2 ps at SS (TNS -2.441 ns), hold +6.2 ps, and 23 pins of u_rate_est over the 320 ps slew limit (worst 427.8 ps at u_rate_est/_31634_/B1; among them u_rate_est/_32514_/A2, the worst pin of the third pass's net34304). The SLVT step (eco_vt.tcl) moved 418 cells in four rounds and ended at -26.6 ps (TNS -0.182 ns), hold +4.7 ps: about what the third pass's ECO gave (-27.4 ps, TNS -0.131 ns, +5.5 ps, 21 slew pins), so the estimated wires did not remove the loss in routing. Before routing the estimate read -19.0 ps; the routed figure is 67 ps worse. The loss therefore lies mostly in the wires of nets that the stage routed again but did not change (about 20,000 neighbour nets, whose routed SPEF values were used before routing), or in the split nets, not in the new nets alone; which of these has not been traced. The slew pins are again the loads behind the fanout buffers of u_rate_est.

The stage's final report and GDS (``make do-6_report do-gds`` of the variant lanes6_eco) ended after the working session that started them; their files (6_final.odb, .gds, .spef, .v of lanes6_eco) were found complete in the build folder afterwards, and the merge log ends without an error.

Sign-off of the first round
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bergamot_rdo.toml -D block_stage=lanes6_eco -j 5 --record`` (31 min): SIGNOFF OPEN, 26 passed; open on slack and electrical, both listed. Setup -26.6 ps at SS in func on 12 of 32,067 endpoints (TNS -0.182 ns), from u_decide/g_select[1].u_select/q[9] to u_decide/copy_dct[1]; hold +4.7 ps; power 73.71 mW; 23 slew pins over 320 ps at every corner in both modes, worst 429.1 ps at SS at u_rate_est/_31634_/B1. Routing, drc, lvs, equivalence, gate simulation, IR and mutants pass. The figures are in runs/signoff.csv, and rest on the SRAMs' typical-only views (estimates).

Where the routing lost
~~~~~~~~~~~~~~~~~~~~~~

The same STA (SS alone, as signoff loads it) on the ECO's database before routing (6_0_eco_placed.odb with the routed SPEF and the new nets' estimated trees) and after routing (6_0_eco.odb with its extracted SPEF, before the SLVT step) reads -19.0 ps and -86.2 ps. The worst endpoints after routing are not the decision unit's but u_rate_est/cost_term[*][10..13] (-86.2 to -54.1 ps); the decision unit's five read -29.2 to -26.7 ps, 11 ps worse than before routing. Each failing cost_term path runs through u_rate_est/fanout34305 (BUFx4f, 32 loads), a net that the ECO did not change but routed again as a neighbour of changed cells:

.. list-table::
   :header-rows: 1

   * - u_rate_est/net34304
     - Wire (fF)
     - Total (fF)
     - Worst load slew at SS (ps)
   * - before routing (the first pass's routed wire)
     - 29.8
     - 42.9
     - 169.2
   * - after the ECO's routing
     - 47.2
     - 60.3
     - 427.8

Its load u_rate_est/_32043_ (AO22x1) then takes 198.8 ps. So most of the loss is one 32-load net routed again longer, whose slew the ECO's split judged before routing (on the old wire, 169 ps, under the 256 ps at which it splits). The SLVT step brought the cost_term paths back to -23.8 ps, and the net's 23 loads are the slew pins of sign-off.


Second ECO round
----------------

``make eco2 BLOCK_CORES=12`` takes the first round's database (6_final of lanes6_eco) through the same stage, as the variant lanes6_eco2, with three settings of its own (ECO2_SETTINGS in flow/block.mk):

- ECO_SKEW_FIRST=1: the useful-skew step runs before the setup repair, so that the repair does not resize paths that one clock buffer mends;
- ECO_SKEW_LIMIT=tree and ECO_SKEW_HOLD_ROOM=0: a register may take a skew buffer while its clock arrives up to 35 ps before the latest register arrival of the block (378.0 ps at SS, behind the clock gates of u_config), in place of 35 ps before the 350 ps target, and hold at its D pin needs only to cover the skew, since the hold repair follows in the same session. The buffers then add nothing to the block's insertion figure, which already misses its target (clock_tree.insertion); the five decision registers arrive at 320 to 324 ps, with 30.5 ps of hold at FF;
- ECO_ROUTE_APART=1: the routing runs in a session of its own (eco_route.tcl, from 6_0_eco_placed.odb), since the repair session holds both corners' parasitics of the routed block.

The round's first run was killed by the kernel for memory at the router's first iteration (40 GB in the repair session, with the first round's sign-off and the column's flow running beside it), and the fallback that routes every net again, which had started, was stopped. In a session of its own the router took 2.9 GB before its first iteration and up to 47 GB during it (12 threads), against 18.5 GB before the first iteration in the repair session.

Repair before routing, with estimated wires on the new nets (SS and FF loaded):

.. list-table::
   :header-rows: 1

   * - After
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
   * - reading the first round's routed block
     - -26.6
     - -0.182
     - +4.7
   * - splitting 18 nets over 256 ps (57 buffers; among them u_rate_est/net34304, 429.1 ps, in four groups)
     - -26.6
     - -0.126
     - +4.7
   * - repair_design, first and second
     - -75.4, -32.6
     - -0.943, -0.286
     - +4.7
   * - useful skew: six BUFx4 clock buffers take 14 registers from six leaves (the five decision registers among them)
     - -13.2
     - -0.059
     - -0.5
   * - setup repair, rounds 1 to 3, and the second setup repair (16 cells resized)
     - -4.7, -2.9, -3.0, +4.3
     - 0.000 at the end
     - -0.5
   * - hold repair (162 buffers)
     - +4.3
     - 0.000
     - +10.0

241 cells changed; with the 2,230 cells within 0.3 um of them, 5,170 nets lost their wires (21,836 in the first round).

The router stopped twice on a pin without an access point (DRT-1231) on cells that the round had not touched: u_tile_buf/write_low[16]/SE at 40% of the first iteration, and u_dct_path/transpose[1][600]/D in the third iteration, 40 minutes in (16,444 markers after the first iteration, 2,044 after the second). eco_route.sh now runs the routing session again after such a stop, with the nets of every cell within 1 um of each named pin's cell routed again too (54 cells and 89 nets for the first pin, 91 cells and 173 nets for both). eco_route.sh was written after the first stop, so this run's later routing sessions were started with the commands that it runs, and its pins file was filled from the stopped sessions' logs as it fills it; ``make eco2`` runs them through the script.

The third session (from 6_0_eco_placed.odb, with both pins' surroundings routed again) ended clean: markers 16,523 after the first iteration, then 1,433 after the third, 90, 8, 7, 7 and 0 in the eighth (about 80 minutes on 12 threads, up to 47 GB). No antenna violation.

On the extracted wires setup read -4.5 ps at SS (TNS -0.011 ns), on the same five decision registers (u_decide/entry_dct_lower[0..3][2] and copy_dct[1], -1.1 to -4.5 ps), hold +7.0 ps, and no pin over the slew or capacitance limits: the split of u_rate_est/net34304 and of the other 32-load nets held once routed. The decision path's cells were all SLVT already, so the SLVT step found nothing to swap. The step now also gives a skew buffer of the ECO behind a failing register its next slower flavor while setup improves and hold passes (eco_vt.tcl, SKEW BUFFERS): eco_skewbuf_3 (entry_dct_lower[2][2]) went to LVT (-1.8 ps), eco_skewbuf_2 (the other four) to LVT (-0.7 ps), and eco_skewbuf_3 to RVT: setup +3.0 ps, TNS 0, hold +7.0 ps, with both corners loaded.

Sign-off of the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bergamot_rdo.toml -j 6 --record`` on 6_final of lanes6_eco2 (c126767 and the configuration before it; 33 minutes). A first run stopped with slack and electrical failing only on their pending rows ("nothing fails under the pending row"); the rows were removed and the run repeated::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS bergamot_rdo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (runs/signoff.csv): setup +2.95 ps at SS in func, hold +7.04 ps, 144,262 placed cells (120,830 logic cells), cell area 19,244 um2, wire 798,450 um, power 73.75 mW, IR drop 0.29% (VSS; 0.28% VDD). Slack figures rest on the SRAMs' typical-only views and are estimates.

Own scripts on the same database:

- clock-tree: insertion 377.5 ps and skew 81.0 ps at SS (arrivals 296.5 to 377.5 ps, mean 324.9 ps), both over their targets (350 ps, 80 ps) and listed. The latest registers are u_config's word registers behind their clock gates. A trial in a session of its own that gave the 126 clock cells behind the u_config word gates their SLVT twins (a swap that needs no new wires) read 371.9 ps and 75.3 ps, with setup (+3.0 ps) and hold at SS unchanged or better; it was tried after this database's sign-off and its column had started, and is not applied;
- slvt-share: 9,611 of 144,262 cells SLVT (6.7%, limit 32%);
- scan-shift: eight chains of 1,984 flops shift and match the chain list;
- check-flow: passes; check-floorplan: utilization, pins (264 twins), layers and scan pass, srams fails on 67 pass-through registers outside the gap between the SRAM sets (listed, as on the third pass);
- compare-views on the views of this database: setup, hold and the latest clock-to-output within 0.00 ps at every corner; the earliest clock-to-output misses as listed (worst rec_valid, 33.5 ps at SS).
- check-twins on the abstract of this database: 264 north pins have their south twin on the same layer, x and width;
- flat-timing on this database under the column on its views: three of the four runs pass; func at FF misses hold by 1.1 ps from the column input pt_in_data[113] to u_plane0/u_passthru/out_data[113] (listed; -1.7 ps on the third pass's ECO database), and every other item passes (pass-through hold +24.8 ps at FF, column inputs +11.7 ps in shift at FF, setup +50.7 ps at the column inputs at SS).

Column on the block with the passing run
----------------------------------------

``make block-views`` (one session a corner) from 6_final of lanes6_eco2, then ``make column-final COLUMN_CORES=6``: the column routed clean (0 markers) with the M7 edge blockage; its routed DEF, read by the same short script outside the repository as in the development run, holds 680 signal VIA67 cuts, none within 1 um of the west or east edge.

``signoff run signoff/rdo_column.toml -j 8 --record`` (48 minutes, 40 of them in drc), after the block's passing run::

    OPEN  parasitics   0 of 3 items passed
    PASS  slack        24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN rdo_column (not signed off): 27 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, faults, record

Setup +10.8 ps, hold +36.5 ps, power 222.6 mW (figures in runs/signoff.csv). drc passes: the three V6.S.1-2-3 markers at the west-edge M6 pins of the third pass's column are gone, so the rdo_column:drc row was removed before this run. levels passes on the block's run in build/signoff/bergamot_rdo, so its row was removed too. parasitics stays open on its tool: row, tried again: the same 528 abutted pass-through nets at SS, TT and FF.

Clock round (eco3)
------------------

The second round, whose block run passed, missed the clock targets of its own scripts: insertion 377.5 ps and skew 81.0 ps at SS (350 and 80). ``make eco3`` runs a round of its own on that database (flow/bergamot_rdo/eco_clock.tcl, variant lanes6_eco3): every clock gate whose registers arrive after 340 ps (the insertion target less 10 ps) has the clock cells behind it, the gate and the buffers between it and its registers, swapped to their SLVT twins, latest gate first. A gate's swaps stay only while the worst setup slack does not fall below its start value and hold passes at both corners. The flavors share footprint and pins, so no wire changes and the round ends with the flow's final report and GDS steps.

On 6_final of lanes6_eco2, with its extracted SPEF and both corners loaded (log 6_0_eco_clock): 33 gates (31 u_config word gates and two clones of the DCT column gate), 130 cells, none undone; arrivals 296.5 to 371.9 ps, skew 75.3 ps; setup +2.95 ps and hold +7.03 ps, as before. A trial in a session of its own that swapped every clock cell of the tree except the ECO's skew buffers (459 cells; most of the tree was SLVT already, 1,362 of its 2,370 cells being BUFx16f SLVT) read 296.8 to 372.0 ps and setup +2.67 ps, so the flavor has nothing more to give.

Where the insertion goes
~~~~~~~~~~~~~~~~~~~~~~~~

Clock paths at SS on 6_final of lanes6_eco2 (report_checks with the clock expanded, extracted SPEF):

- register tree, to u_input/cfg_data[30] (the earliest pin, 296.5 ps): the clk port net, behind the SDC's driving cell, reaches delaybuf_14 (x = 40 um) at 41.8 ps; delaybuf_14, delaybuf_15 and clkbuf_regs_0_clk (x = 120 um, 40 um of wire ahead of it) take it to 143.8 ps; then clkbuf_0_clk_regs and six more levels, with a fanout of two at the top four, 21 to 34 ps each;
- gated tree, to u_config/g_word[25].entries[10] (the latest, 377.5 ps): the clk port net reaches clkbuf_0_clk (x = 122 um) at 64.6 ps; clkbuf_1_1_0_clk, then the balancing buffers delaybuf_5 and delaybuf_4 (64 ps together), a leaf, the word gate (its clock pin at about 250 ps), and three levels behind the gate to the 64 registers (about 114 ps from the gate's clock pin).

On that database 1,064 of the 15,876 clock pins arrive after 350 ps. Those after 340 ps are u_config word registers behind 31 of the 32 word gates (up to 377.5 ps), registers behind two clones of the DCT column gate (up to 350.2 ps), and five ungated registers at 354.6 to 359.8 ps, the decision registers that the second round's skew buffers delay for setup. A shift of the gated branches alone would move them against the register tree and cost setup (+2.95 ps of room), and the decision registers hold the figure over 350 ps on their own. The tree has to be built again, which waits for a next pass from the tree on; clock_tree.insertion stays listed.

Two runs of the same script at the tree stage show that the tree itself is not what loses the target, and that wider leaves alone do not help:

- on this pass's 4_cts (lanes6, wires estimated from placement with the clock on M5 and M6, as the flow builds it): 276.6 to 335.7 ps, mean 300.6 ps, skew 59.0 ps, both targets met; the routed and extracted tree of the same pass reads 296.5 to 377.5 ps after the ECO rounds, so routing and the ECO rounds add about 40 ps at the latest pins and 20 ps at the earliest;
- a development variant (lanes6_cts60, same placement, CTS_CLUSTER_SIZE 60 and CTS_CLUSTER_DIAMETER 60 in place of 30 and 40, 19 minutes on 4 threads): the register tree lost a level (4 against 5) but its leaves drive twice the load, and the tree read 281.9 to 335.7 ps, mean 303.3 ps, skew 53.7 ps; post_cts.tcl added 49 gate delay buffers (44 before). Its setup after the stage's repair read -22.9 ps. It was not taken further.

So the next tree needs an estimate that matches the routed clock (the extracted clock wires against M5 and M6 at 19 ohm/um) before it is balanced, rather than other cluster settings.

Sign-off of the clock round
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bergamot_rdo.toml -j 6 --record`` on 6_final of lanes6_eco3 (1709b4a and its configuration; 33 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS bergamot_rdo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (runs/signoff.csv): setup +2.95 ps at SS in func, hold +7.04 ps, 144,262 placed cells, cell area 19,244 um2, wire 798,450 um, power 73.76 mW (73.75 mW before the round), IR drop 0.29%. Slack figures rest on the SRAMs' typical-only views and are estimates.

Own scripts on the same database:

- clock-tree: 15,876 clock pins, 296.5 to 371.9 ps, mean 324.1 ps; skew 75.3 ps passes, insertion 371.9 ps misses (listed);
- slvt-share: 9,741 of 144,262 cells SLVT (6.8%, limit 32%);
- scan-shift: eight chains of 1,984 flops shift and match the chain list;
- check-flow: sdc, constrained, macros and supply pass in the flow, func and shift modes; check-floorplan: utilization, pins (264 twins), layers and scan pass, srams fails on the same 67 pass-through registers (listed);
- compare-views on the views of this database (one session a corner): setup, hold, the latest clock-to-output and latency within 0.00 ps at SS, TT and FF; the earliest clock-to-output misses by up to 33.5, 25.4 and 20.3 ps (rec_valid; listed);
- check-twins on its abstract: 264 north pins have their south twin on the same layer, x and width;
- flat-timing under the first column on its views, with the column's SPEF read alone: three of the four runs pass; func at FF missed hold by 1.4 ps at the column input pt_in_data[113]. Every other item passed: pass-through hold +24.8 ps at FF, column inputs +11.7 ps in shift at FF, setup +51.4 ps at the column inputs at SS. Flat timing now reads both sides of the crossing nets, and all four runs pass on the column built again (below).

Column on the clock round's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make block-views`` (one session a corner; mean register arrival 263.7, 216.0 and 191.7 ps at SS, TT and FF), then ``make column-final COLUMN_CORES=6``: routed clean. ``signoff run signoff/rdo_column.toml -j 8 --record`` after the block's passing run (its drc item alone took 35 minutes)::

    OPEN  parasitics   0 of 3 items passed
    PASS  slack        24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN rdo_column (not signed off): 27 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, faults, record

Setup +11.5 ps (res_ready[0] at SS), hold +36.2 ps (res_ready[2] at FF), power 222.6 mW. The parasitics check, tried again with signoff 1.6d on the second round's column (``--only parasitics``) and in this run, reads the same 528 abutted pass-through nets at SS, TT and FF as nets without parasitics (tool: row).

The flat miss against the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column's sign-off on the views reads the hold of pt_in_data[113] at FF at +77.4 ps; flat timing read -1.4 ps. An STA of the column at FF on its views and SPEF, and the flat run with the clock expanded, show where the two part:

- the column's clock buffer ahead of u_plane0 drives 39.4 fF on the views, the view's clk pin capacitance among it, and the pin sees 130.5 ps and a 225 ps slew; in flat timing the same buffer drove 7.2 fF and the copy's first buffer saw 56.0 ps, since the copy's side of the net (its 26.5 fF port wire) was not read: OpenSTA keeps one parasitic network a net, and the column's SPEF, read last, held only the column's side;
- so in flat timing the copies' registers arrived about 32 ps earlier than in the block's own STA, and the budget clock of the column's inputs follows their mean;
- the data side differed the same way: the column's input buffer drove 0.5 fF in flat timing and 20.2 fF on the views.

Flat timing with both sides of the crossing nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/flat_spef.py now writes the column's SPEF again with each net that meets a copy's port whole: the copy's port net from the block's SPEF (the D_NET that holds that port) is appended under the copy's instance path, its port node joined to the column's node at the pin, its coupling capacitance grounded at its own node (read_spef's default). Nets that join two copies by abutment, which have no wire in the column, get a D_NET that joins both copies' port nets at one node. ``make flat-timing`` joins the files before its runs, and flat_timing.tcl fails when any driver is partially annotated, which an unjoined column SPEF leaves (1,711 such drivers). On the clock round's database and the first column on its views: 3,750 column nets, 1,188 copy port nets joined to them, 528 abutted nets joined across copies (3,686, 1,188 and 528 on the column built again below); no driver partially annotated (2,613 drivers without parasitics, the copies' clock load cells and other outputs with no load, the same with either file). ``make flat-timing-negative`` shows the script refusing a block SPEF without port nets and flat_timing.tcl refusing the unjoined column SPEF.

With both sides read, pt_in_data[113]'s hold at FF read +64.1 ps on that column (views +77.4 ps), and the flat runs showed two faults of the column that the views had hidden:

- the copies' clock: the tree builder had left each copy's leaf buffer where the tree balanced, 80 um south of u_plane0's clk pin, joined to it over M3 (a 2.5 kohm segment), and one leaf buffer served both u_plane1 and u_plane2. With the copy's port wire behind that segment, the copy's first clock buffer saw 85 ps of wire delay and a 260 ps slew at FF. flow/rdo_column/post_cts.tcl now gives each copy's clk pin a BUFx16f of its own, 3 um west of the pin, so the long wire drives only that buffer's input; the estimate after the tree read the pins at 175.3 to 190.8 ps at SS, against 200.6 to 223.4 ps before;
- the reset bound: rdo_column.sdc started rst_n's input delay from clk_copies, whose source latency holds the copies' mean register arrival, and set_max_delay -ignore_clock_latency leaves out propagated latency but not a source latency; with the copies' clock wire read, the mean rose to 449.3 ps at SS and rst_n missed its 455 ps bound by 107.3 ps in both modes. The bound is meant as a pin-to-stage wire bound without a clock relation (its comment), so the input delay now counts from clk's edge at the port.

The column was built again with both changes (``make column-final COLUMN_CORES=8``: routed clean, 130 markers after the first iteration and 0 at the end). ``signoff run signoff/rdo_column.toml -j 8 --record`` on it, after the block's passing run::

    OPEN  parasitics   0 of 3 items passed
    PASS  slack        24 of 24 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN rdo_column (not signed off): 27 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, faults, record

Setup +12.7 ps, hold +37.2 ps, power 222.7 mW (runs/signoff.csv); the parasitics tool: row reads the same 528 abutted nets. ``make flat-timing`` on the clock round's database under this column: all four runs pass. In func at SS: column inputs setup +340.8 ps (rst_n), hold +84.0 ps; column outputs setup +102.0 ps, hold +96.2 ps; pass-through setup +389.8 ps, hold +125.9 ps. In func at FF: column inputs hold +35.6 ps, outputs +46.0 ps, pass-through hold +59.4 ps. The worst paths anywhere are the copies' own: setup +3.0 ps at SS (u_plane2/u_decide/copy_dct[1]), hold +7.1 ps at FF (u_plane0/u_decide/entry_dct_lower[3][2]), as in the block's sign-off. flat_timing.hold is removed from the pending list.
