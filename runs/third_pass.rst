Third full pass
===============

The third pass rebuilds the block from synthesis on a new machine (the builds of the second pass were lost with the old one), with the RTL change that the sign-off of the ECO database called for (eco.rst) and two flow changes. The block's flow runs on 12 threads. Slack figures rest on the SRAMs' typical-only views and are estimates.

Changes from the second pass
----------------------------

.. list-table::
   :header-rows: 1

   * - Miss in the second pass
     - Cause
     - Change
   * - slack: -44.8 ps at SS on 10 ``u_dct_path/product_third`` registers after the ECO stage, 21 cells on the worst path all SLVT
     - each lane chose its group through a 17-bit mux whose select, a register copy, fanned out to the mux and on; the 12-bit scale register fed all four lanes' products (68 loads a bit)
     - RTL (fc9a669): a lane register per lane loads the first group with the coefficients and the second group of an 8x8 column a cycle later, so the products start at a register; each lane has its own copy of the scale. An assertion holds that no part lands while a second group waits (``make dct-assert-negative`` shows it firing on forced back-to-back 8x8 parts). Bench 14 of 14 (16.204 cycles per 64 samples, latency 43), coverage and mutants (29 of 30, 19 of 20) as before
   * - electrical, before the ECO: 84 pins over 320 ps at SS on 17 nets of 41 to 120 loads
     - repair on global-route parasitics had passed them
     - a fanout limit of 32 for the repair after global routing (flow only; sign-off's constraints set none)
   * - ECO stage: every signal net routed again (1 h 34 min in the router)
     - eco.tcl extracted the routed wires in its own session before routing, and OpenRCX rewrites the wires it reads, dropping the router's patches; the first ECO run that kept the untouched wires stopped at 1.5 million markers
     - extraction runs in a session of its own (``eco_extract.tcl``); eco.tcl keeps the untouched nets' wires and routes only the changed nets (every net with ``ECO_REROUTE_ALL=1``, or after a pin-access stop)

Synthesis of fc9a669: 130,758 cells, 18,554.1 um2 (second pass 131,228 cells, 18,617.1 um2). The outline stays as frozen.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 15 min
     - 130,758 cells
   * - floorplan, repair without wires
     - 
     - 301 endpoints failing before repair; -6.6 ps (64 endpoints) after a WNS-only repair (second pass +0.016 ps at ffcd367)
   * - global placement, timing-driven
     - 22 min
     - 
   * - clock tree (post_cts.tcl: SRAM clock copies, 41 gates cloned into 91, 44 gate delay buffers; repair of the worst path, then hold)
     - 13 min
     - setup -41.6 ps (estimate on placement parasitics), hold +9.6 ps, 2,115 hold buffers; second pass -47.3 ps and 6,682
   * - global route, repair on global-route parasitics
     - 61 min (42 min of it in setup and hold repair)
     - no overflow (M2 59.6%, M3 52.2%, M4 34.1% of the adjusted resources); repair_design split 762 nets over the fanout limit with 1,127 buffers (+0.4% area); setup before repair -257.9 ps on 1,467 endpoints (TNS -80.1 ns), after it -47.9 ps on 7 endpoints (TNS -0.235 ns, worst ``u_decide/entry_dct_lower[1][2]``); hold +10.0 ps after 1,410 hold buffers; no antenna violation. Second pass: -79.0 ps on 36 endpoints, worst a DCT product register
   * - detailed route
     - 1 h 39 min on 12 threads (peak 44.0 GB)
     - clean: markers 42,754 after iteration 0, then 7,696, 6,134, 303, 19, 3, 3 and 0 (second pass 43,654, 7,513, 5,775, 271, 7, 3, 3, 0)
   * - fill, final report, GDS
     - 7 min
     - 6_final of lanes6

ECO stage
---------

On the routed wires (OpenRCX in eco_extract.tcl, read for both corners), the routed block read setup -58.6 ps at SS (TNS -1.499 ns), hold -0.6 ps, and 124 pins over the 320 ps slew limit, nearly all behind the buffers with which the repair at global route had met the fanout limit (32 loads each; worst 399.5 ps). No clock leaf was over 60 ps of clock slew, so none was split. The fanout limit did not keep the slews in: its buffers, each left with 32 loads, read over the limit once routed, and the misses before the ECO were more than in the second pass (84 pins, worst 421.2 ps), though smaller.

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
   * - long loaded nets: 46 nets (13 to 32 loads), 185 buffers
     - -37.3
     - -1.090
     - -0.6
   * - setup repair
     - -2.0
     - -0.005
     - -0.6
   * - useful skew: no register qualified
     - -2.0
     - -0.005
     - -0.6
   * - second setup repair
     - 0.0
     - 0.0
     - -0.6
   * - hold repair
     - 0.0
     - 0.0
     - +10.0

New nets have no parasitics in these figures (EST-0027), so they are optimistic. 1,210 nets changed; eco.tcl removed the wires of those that had any (679) and kept the rest. Detailed routing then stopped in its first iteration, at 30% of the die, on a pin of an untouched net without an access point (DRT-1231 at ``u_dct_path/level_value[1][14]/SE``), so the script removed every signal wire (142,015) and routed the whole block again in the same session.

The second detailed route, in the same session, started its first iteration with the stopped run's 2,136 markers and ended all 64 iterations at exactly 2,136 (46,202 after iteration 0, then 9,722, 8,505, 2,513, 2,152, 2,145 and 2,136 from iteration 6 on): shorts, spacing and end-of-line markers on M1 to M7, spread over the block. On the wires that it left, extracted, setup read -135.2 ps at SS (TNS -4.166 ns), hold +7.4 ps, and 22 pins over the slew limit; the SLVT step took setup to -24.9 ps (TNS -0.152 ns), hold +3.1 ps. A database with 2,136 router markers is no sign-off candidate, so the run was stopped in its final report and the ECO result of this pass was set aside. The ECO stage now ends its session when the router stops, and make runs eco.tcl again with ``ECO_REROUTE_ALL=1`` in a session of its own; a route that leaves markers fails the stage. The corrected stage has not run yet.

Sign-off of this pass therefore reads the routed database before the ECO (6_final of lanes6, ``-D block_stage=lanes6``), whose route is clean, with its setup, hold and slew misses as the routed block left them.

Sign-off of the routed block before the ECO
-------------------------------------------

``signoff run signoff/bergamot_rdo.toml -D block_stage=lanes6 -j 7 --record`` on 6_final of lanes6 (31 minutes)::

   SIGNOFF FAIL bergamot_rdo (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack (open, listed): setup -58.6 ps at SS in func on 89 of 32,067 endpoints (TNS -1.498 ns), worst ``u_rate_est/context_window[48]`` to ``u_rate_est/cost_term[1][12]``; the DCT product-third registers that the second pass failed on are no longer among the failing endpoints. Setup at TT +138.4 ps and at FF +198.5 ps; shift mode +88.6 ps at SS. Hold passes everywhere (worst +4.1 ps at FF).
- electrical (failed in this run): 124 pins over the 320 ps slew limit at SS in both modes, worst 399.5 ps on ``u_rate_est/context_window[32]/SE``. The row was missing from the pending list when the run started and has been added since, with this figure; the verdict with it listed would be OPEN.
- Among the 26 passes: routing, drc and lvs on the clean route, rtl, equiv, gatesim (22 of 22), bench (14 of 14), coverage, mutants, clocks, ir (0.29%, 2.06 mV) and power (73.58 mW on the workload at TT).

The figures are in runs/signoff.csv. Slack rests on the SRAMs' typical-only views and is an estimate.

Own scripts on the same database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock-tree
     - insertion 375.4 ps at SS (miss, limit 350, listed), skew 78.3 ps (pass, limit 80)
   * - scan-shift
     - passes: eight chains of 1,984 flops traced and shifted
   * - slvt-share
     - 6.3% (8,947 of 143,004 cells)
   * - check-floorplan
     - passes but for the listed srams item (67 pass-through registers outside the gap); its scan item first read 126 SE pins as not driven, since they lie 16 repeaters behind scan_en and the trace stopped at 16; with the bound at 64 it passes (15,872 scan flops)
   * - block-views, compare-views
     - views written one corner a session from 6_final of lanes6; every arc read and matched, but off the block's STA by up to 80.2 ps (setup, scan_en), 22.4 ps (hold), 64.1 ps (latest clock-to-output), 84.9 ps (earliest clock-to-output) and 17.1 ps (latency) at SS, less at TT and FF (listed)
   * - compare-views-negative
     - passes: the edited setup value and the unread arc type are both detected (its Makefile fix of the second pass confirmed)
   * - check-twins
     - passes: 264 north pins with their south twins on the same layer, x and width


The routed layers of the GDS of 6_final of lanes6, drawn by scripts/layout_picture.py with the platform's layer properties: runs/route_third.png.

Column on the views of the routed third pass
--------------------------------------------

The column's flow (``make column-final`` on the views of 6_final of lanes6, 4 threads) reached GDS. Its detailed route stood between 122 and 297 markers for its first 20 iterations, at the north and south edge pins over the SRAMs (x 210 to 240 um, pass-through nets against the column's supply straps on M5 to M7), then fell to 3, 1 and 0 by iteration 27. Three earlier starts of the same route, on interim views and beside the block's routing, were stopped between iterations 1 and 12 while they stood there. The column's GDS holds the GDS of 6_final of lanes6.

``signoff run signoff/rdo_column.toml -D block_stage=lanes6 -j 5 --record``: setup -43.4 ps at SS in func on 3 of 1,113 endpoints, from the port res_ready[2] into u_plane2/res_ready (listed); parasitics open as listed (tool: the 528 abutted pass-through nets, tried again with the same result); electrical, routing, lvs, ir, power, gatesim (14 of 14), bench, coverage and mutants pass. The run took 63 minutes (most in drc) and ended::

   SIGNOFF FAIL rdo_column (not signed off): 24 passed; failed: drc, slack; open: parasitics, levels; not applicable: frozen, antenna, rebuilt, goals, faults, record

drc found one V6.S.1-2-3 marker (V6 spacing under 45 nm) at (0.21, 238.45) um on the west die edge, in the 260 of 1,300 windows that it drew; it has not been traced and is listed. The slack row was added to the pending list after the run had started, so the run counted it as failed; levels is open because the block has no passing run.

Flat timing (``make flat-timing``, the block's 6_final netlist three times with each copy's SPEF under the column's netlist and SPEF, one corner a session) passes in all four runs, func and shift at SS and FF: the pass-through between copies (worst hold +24.6 ps at FF, func) and the column's ports (worst setup +51.3 ps at SS on the inputs, worst hold +10.2 ps at FF on the inputs). Flat timing reads the res_ready[2] path that the column's sign-off fails on the views as passing, since the views' setup constraints lie up to 80 ps above the block's STA (compare-views). The same runs note a worst hold slack anywhere of -19.2 ps at FF in func, inside a copy, where the block's own sign-off reads +4.1 ps at FF; that endpoint was not traced and stands as an open weakness.


ECO stage, corrected run
------------------------

``make eco BLOCK_CORES=12`` on 6_final of lanes6, with eco.tcl of 9269a41. Repair before routing read as in the set-aside run (setup 0.0 ps, hold +10.0 ps, 46 nets split by 185 buffers). Besides the 1,210 changed nets, the nets of every cell within 0.3 um of one of the 618 changed cells (5,497 cells, 10,619 more nets) lost their wires, so that the router found the pins beside new cells free: 11,829 nets were routed again and the others kept. The router did not stop on a pin this time. Its iterations read 29,485, 4,354, 3,238, 295, 18, 8, 7, 7 and 0 markers (1 h 29 min, 10 threads of 12 in use, peak 47.3 GB with swap in use); iteration 0 spanned the whole die, as in the flow's own route. No antenna violation.

On the extracted wires, setup read -110.2 ps at SS (TNS -3.719 ns), hold +5.5 ps, and 22 pins over the slew limit: the repair before routing had seen no wires on its new nets (EST-0027). The SLVT step (eco_vt.tcl) moved 525 cells to SLVT in three rounds and took setup to -27.4 ps (TNS -0.131 ns), hold unchanged.

Sign-off of the ECO database
----------------------------

``signoff run signoff/bergamot_rdo.toml -j 5 --record`` on 6_final of lanes6_eco (48 minutes, beside the column's flow)::

   SIGNOFF OPEN bergamot_rdo (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ECO (6_final of lanes6)
     - ECO database (6_final of lanes6_eco)
   * - setup at SS, func
     - -58.6 ps on 89 endpoints, TNS -1.498 ns
     - -27.4 ps on 5 endpoints, TNS -0.131 ns (listed)
   * - hold, worst of all corners and modes
     - +4.1 ps at FF
     - +5.5 ps at FF
   * - slew over 320 ps at SS
     - 124 pins
     - 21 pins, all on one net (listed)
   * - power
     - 73.58 mW
     - 73.70 mW
   * - routing, drc, lvs, equiv, rtl, gatesim (22 of 22), ir, bench, coverage, mutants
     - pass
     - pass

The five setup misses share one path of 27 levels, all in SLVT, from u_decide/g_select[1].u_select/q[11] to u_decide/copy_dct[1] and entry_dct_lower[0..3][2]; its launch clock arrives at 328 ps and its capture clock at 278 ps (early, derated), so the path loses about 50 ps to skew::

   Startpoint: u_decide/g_select[1].u_select/q[11]$_DFF_P_
   Endpoint: u_decide/copy_dct[1]$_DFFE_PP_
                         328.2  328.2   clock network delay (propagated)
                               1190.3   data arrival time
                         277.7 1186.7   clock network delay (propagated)
                         -27.0 1159.7   clock uncertainty
                          23.1 1182.9   clock reconvergence pessimism
                         -20.0 1162.9   library setup time
                                -27.4   slack (VIOLATED)

The 21 slew pins (worst 385.4 ps at u_rate_est/_32514_/A2) are the loads of u_rate_est/net34304, behind the fanout buffer fanout34305 (BUFx4f, 32 loads). Before the ECO its slew lay under the 280 ps at which the ECO splits a net, and the net was among those routed again beside changed cells.

Own scripts on the ECO database: clock-tree reads 379.2 ps of insertion and 81.8 ps of skew at SS (both over, listed); scan-shift passes eight chains of 1,984 flops; slvt-share 6.6% (9,527 of 143,535 cells). check-floorplan was not run on it, since the ECO moves no pass-through register and the check reads the placed stage of lanes6.

Second ECO round
----------------

``make eco2`` runs the same stage on the ECO database. Its first start stopped in the slew step: dbInst_create returned NULL for eco_slewbuf_0, a name that the first round had used. eco.tcl now takes names that the database does not hold yet. The second start ran on the database of the first round (``make eco2 -o`` on that round's file, so make did not start the first round again for the renaming, which changes no name in a first round). Before routing it read: 4 nets over 280 ps split by 14 buffers (among them u_rate_est/net34304); repair_design -45.5 ps; setup repair -1.9 ps; no register qualified for useful skew; second setup repair +0.1 ps; hold repair +10.0 ps. 189 cells changed, and with the 1,753 cells beside them 4,094 nets lost their wires. The router's first iteration stood at 15,137 markers at 80% of the die after 25 minutes. It was stopped there: its route, its final steps and a sign-off could not have ended within this working session, and its figures before routing are optimistic in the same way as the first round's. The second round has therefore no result; sign-off reads the first round's database.

Calibrated views
----------------

``make block-views`` on 6_final of lanes6_eco, then ``make compare-view-CORNER`` for each corner in a session of its own. The views are calibrated to the block's STA (runs/compare_views.rst). A first calibration collected its figures after write_timing_model, which leaves the session without the SDC's derates, and read 15 to 57 ps off at TT; the figures are now collected before the model is written.

.. list-table::
   :header-rows: 1

   * - Worst difference (ps)
     - SS
     - TT
     - FF
   * - setup (744 values)
     - 0.00
     - 0.00
     - 0.00
   * - hold (742 values)
     - 0.00
     - 0.00
     - 0.00
   * - clock to output, latest, as a top derates it (750 values)
     - 0.00
     - 0.00
     - 0.00
   * - clock to output, earliest, as a top derates it (listed)
     - 33.30
     - 25.12
     - 20.19
   * - clock latency (4 values)
     - 0.00
     - 0.00
     - 0.00

The uncalibrated views of the routed third pass were up to 80.2 ps off in setup at SS, and lay below the block's figures, not above them as the column's record above says: write_timing_model leaves out the derates, so its constraints were optimistic.

The hold note in flat timing, traced
------------------------------------

The -19.2 ps hold at FF in func that flat timing noted inside each copy ends at u_stats/difference[0][1]/SI, from u_dct_path/lane_value[3][16] (a scan path in the chain order). The same path in the block's own STA (6_final of lanes6, its SPEF, BC libraries, func, fast role) reads +7.9 ps. The difference is the wire of the copy's clk port net: in the block the edge reaches clkbuf_0_clk, on the launch side, 48 ps after the pin and delaybuf_14_clk, on the capture side, 23 ps after it; in flat timing both read 0.0 ps of wire delay behind the column's buffer. The column's net and the copy's port net are one net once the copies are flattened, and neither SPEF holds its whole network (the column's ends at the copy's pin, the block's starts at its port), so the wire from the column's buffer to the copy's pin and on to the copy's first buffers is not timed. Flat timing under-counts every net that crosses a copy's edge in the same way: the clock entry, the port nets and, less, the abutted pass-through nets. Its figures at the copies' edges are therefore not exact; a SPEF that joins the two networks at each copy pin would mend it and has not been written. Reading sign-off's own extraction of the block in place of the flow's SPEF gave the same -19.2 ps.

Column on the calibrated views of the ECO database
--------------------------------------------------

Two changes for the column of this pass. Its SDC now counts the port delays, in the flow once the tree is built, from a copy's clk pin plus the copies' insertion, slow for the latest times and fast for the earliest (constraints/rdo_column.sdc). With one source latency for both corners, the third pass's hold repair had judged res_ready at the slow corner with the fast corner's figure and added three hold buffers there that cost it 43 ps of setup; sign-off, one corner a session, keeps its virtual clock. And the views are calibrated (above), so the column sees the copies' derated figures.

``make column-final COLUMN_CORES=4`` on the views of 6_final of lanes6_eco. The run started again from the floorplan once the views were rewritten with the corrected calibration, so every stage read the corrected views. 1,387 hold buffers after the tree (1,489 on the third pass) and 39 at global route; detailed route clean after 23 iterations (329 markers after iteration 0, 18 minutes).

``signoff run signoff/rdo_column.toml -j 3 --record`` (90 minutes, most in drc, beside the block's second ECO round)::

   SIGNOFF FAIL rdo_column (not signed off): 24 passed; failed: slack; open: drc, parasitics, levels; not applicable: frozen, antenna, rebuilt, goals, faults, record

Every timing item passes: setup +11.2 ps and hold +35.8 ps, worst of both modes and all corners. The slack check failed only on its pending row, which nothing failed under any more; the row is removed. drc read three V6.S.1-2-3 markers, all at input pins on M6 on the west edge, where the router jogs a net up to M7 and back to M6 one track lower and leaves two cuts of one net 36 nm apart (listed). parasitics stays open on the 528 abutted pass-through nets (tool:, tried again), and levels on the block's open sign-off. check-twins passes on the abstract (264 twins).

Flat timing (``make flat-timing``, the ECO database's netlist and SPEF three times under this column) passes three of its four runs; in func at FF the column inputs read hold -1.7 ps, from pt_in_data[113] to u_plane0/u_passthru/out_data[113] (listed). Such a path crosses a copy's edge, whose wire flat timing leaves out (above), so the figure is not exact.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup, pass-through
     - +447.0
     - +646.0
     - +9,538.0
     - +9,737.0
   * - setup, column inputs
     - +50.7
     - +199.8
     - +39.3
     - +186.4
   * - setup, column outputs
     - +94.0
     - +224.6
     - +5,621.8
     - +5,784.1
   * - hold, pass-through
     - +76.7
     - +24.5
     - +76.7
     - +24.5
   * - hold, column inputs
     - +31.2
     - -1.7
     - +42.5
     - +11.7
   * - hold, column outputs
     - +90.4
     - +34.4
     - +93.8
     - +41.4
