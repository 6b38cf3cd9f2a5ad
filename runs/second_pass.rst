Second full pass
================

The second pass rebuilds the block from synthesis on a new machine, with the fixes that the sign-off run of the first pass called for (full_pass.rst). Every stage runs on 8 threads. Slack figures rest on the SRAMs' typical-only views and are estimates.

Changes from the first pass
---------------------------

.. list-table::
   :header-rows: 1

   * - Miss in the first pass
     - Cause
     - Change
   * - rtl: 1,142 registers' next states differ from the RTL, 99 RTL registers without a partner
     - Yosys widened register arrays whose write ports are all wide (``coefficient``, 8 x 17 bits, became 2 x 68) and named the flops of RTL word 4 ``coefficient[1][*]``; the check pairs registers by name
     - the arrays are mapped to words at the canonicalize step (``flow/bergamot_rdo/canonicalize.tcl``)
   * - ir: 1.316% on VSS, 1.163% on VDD at the south-east 256x32
     - the core grid's M5 straps, 5.4 um apart, crossed each 256x32 (8.36 um wide) once or twice, so its current came up through a few single V4 and V5 cuts
     - the SRAM grid lays M5 straps 1.08 um apart over each SRAM and joins them to the M4 bars and to M6
   * - setup: -413.8 ps on routed wires against -29.4 ps after the tree
     - no repair saw the nets that global routing made long
     - repair at global route on every failing endpoint
   * - electrical: 799 ps of slew on the clock gate clones' SE pins, 614 pins over 320 ps
     - the clones' ENA and SE pins hang on nets buffered for one load; routed nets are longer than estimated
     - repair_design after the tree; repair keeps 20% of the slew and capacitance limits spare
   * - electrical: five scan ports without a port buffer
     - the stitch connects the chains after buffer_ports, which skips unread inputs and tie-driven outputs
     - the stitch gives every unbuffered scan port a BUFx2
   * - clocks: 172 ps of clock slew at TT on eight estimator registers
     - not traced on the first pass; a gate that drives register pins without a tree buffer is an ICGx1
     - such gates take the x4 cell after the tree
   * - check_floorplan.srams: 70 pass-through registers outside the gap between the SRAM sets
     - no placement guide
     - none in this pass: an inclusive region over the gap stopped detailed placement (see below)

The rtl cause was found with sign-off's own check on the synthesized database, given as the layout (``signoff run signoff/bergamot_rdo.toml -D block_stage=rtlprobe --only rtl``). On the netlist of the first pass it reproduced the failure (1,140 registers differ, 99 without a partner, 445 s). On the netlist synthesized with the arrays mapped first::

   registers: 15917 of 16074 registers' next states proved equal to the RTL
   random:    0 differences from the RTL in 64 random runs of 20000 cycles

The new netlist is 18,617.1 um2 and 131,228 cells, 1.6% more area than the first pass's 18,331.6 um2, all of it logic.

A placement region for the pass-through registers was tried on its own (variant ``ptregion``, global placement without the timing-driven passes, 4 threads). ``make check-floorplan`` on it found no pass-through register outside the gap, and 15,840 scan flops in eight chains of 1,980.

Failed start
------------

The first start of this pass kept every scan port buffer from resizing and removal (dont-touch). Placement stopped in its repair step::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_port_buffer_13/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_dct_path/_05187_

The chain's last flop drives logic as well as the port buffer, and repair_design could not buffer that net. The dont-touch was removed; the resizer keeps port buffers anyway.

Drop estimates at placement
---------------------------

The SRAM straps of this pass were sized without a drop figure, so the drop was estimated on its placed database (``3_place``) with OpenROAD's own analysis: TT, activity 0.2 on every input (286 mW in all), each SRAM at 5.6 mW as in the first pass's power run, fed over the M7 straps (``analyze_power_grid -source_type STRAPS``). For each grid the strap pattern was regenerated on the same placement (``pdngen -ripup`` and the changed grid script); the unchanged grid regenerated this way gave the same figures as the database itself.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop, VDD / VSS
     - Worst at an SRAM, VDD / VSS
     - Median, VDD / VSS
   * - this pass: M5 at 5.4 um, M7 at 10.8 um, M5 at 1.08 um over the SRAMs
     - 28.0 / 24.0 mV (u_stats, u_decide)
     - 7.2 / 9.1 mV (south-east 256x32)
     - 3.4 / 3.2 mV
   * - M7 at 5.4 um
     - 26.0 / 22.0 mV
     - 3.1 / 3.2 mV
     - 2.4 / 2.3 mV
   * - M7 at 5.4 um and M5 at 2.7 um
     - 15.4 / 12.7 mV (u_stats)
     - 3.1 / 3.2 mV
     - 1.4 / 1.4 mV

The dense M5 straps over the SRAMs alone did not lower their drop: 9.1 mV on VSS is 1.3% of 0.7 V, as sign-off read on the first pass (1.316%). The last M7 pair stands at x = 229.8 um, and the 256x32s span 230.0 to 238.4 um, so their current reaches them sideways over M6. With M7 at 5.4 um a pair stands over them and their drop falls to a third. The logic's worst points follow the rails between M5 straps; at the vectorless activity they are far above the workload's, so only their relative change counts. The grid of the next pass takes both pitches (M7 at 5.4 um and M5 at 2.7 um). Its floorplan, made on its own (variant grid2), placed every pin clear of the straps. These are estimates: the activity is not the workload's, and sign-off's ``ir`` on the routed block is the figure that counts.

Clock tree of the first attempt
-------------------------------

The first attempt (variant ``lanes6``: floorplan of 54444e6, without the pass-through region, old grid) reached the end of the clock tree stage in 15 minutes. The tree hook cloned the 41 clock gates into 91 and added 54 gate delay buffers in two rounds; no gate drove register pins without a tree buffer, so none was upsized. Repair on placement parasitics (worst path only, then hold) left::

   [INFO RSZ-0032] Inserted 6142 hold buffers.
   worst slack max -22.34
   worst slack min 9.74
   tns max -4272.37

``make clock-tree CLOCK_STAGE=4_cts`` (SS, placement estimate, clock wires as M5 and M6): 15,844 clock pins from 271.4 to 326.8 ps, skew 55.4 ps, both within the limits; the latest pin was the north-east 256x32's clock, behind the 35 um wire of its buffer copy, which also saw 63.8 ps of slew at TT (every register clock pin 39 ps or less). The buffer copies now stand near the SRAM pins.

The grid change then made the flow run the grid and placement steps of this variant again (ORFS reruns a stage whose script changed), and the attempt was stopped there. Its views at ``4_cts`` serve the column's flow as interim views (mean register arrival 289.3 ps at SS, 243.3 ps at TT, 221.2 ps at FF). The pass goes on as variant ``lanes6b``: floorplan with the pass-through region and the new grid (e9fca24), placement, tree and global route on 6 threads.

Pass-through region
-------------------

With the region (74ab58b), detailed placement of ``lanes6b`` stopped::

   [INFO DPL-0034] Detailed placement failed on the following 36 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 36 cells were 34 port buffers of the north and south pins, which lie over the SRAM column, and two repair buffers. The detailed placer keeps every cell outside a group out of the region, inclusive or not, and global placement had put those buffers in the gap. The global placement of ``ptregion`` had not shown it, since that run stopped before detailed placement. The region was taken out of the flow again and out of ``lanes6b``'s floorplan database, whose placement then started again. The pass-through registers remain without a guide (check_floorplan.srams stays listed); a region would need the port buffers and the repair buffers in its group.

Column on interim views
-----------------------

The column's flow ran on views written from the first attempt's ``4_cts`` (placement parasitics, one openroad session a corner), since no routed block exists on this machine. The copies' mean register arrival now comes a corner at a time, and the post-tree hook repairs setup against the slow figure and hold against the fast one. The clock tree stage, which had stopped with RSZ-0060 after 1,755 hold buffers on the first pass, now reads::

   post_cts: u_plane0/clk arrival 176.326096
   post_cts: u_plane1/clk arrival 194.633057
   post_cts: u_plane2/clk arrival 194.970352
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 29 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 29 hold buffers.

Global routing used under 1.5% of any layer with no overflow, and detailed routing ended with no violation after 29 minutes on 4 threads (11,235 um of wire, 12,073 vias). The whole flow to GDS took 34 minutes. The final report reads a worst setup slack of +21.1 ps and no hold violation, against the fast corner's budget clock, which the SDC keeps after the tree. The GDS holds the copies as empty cells, since the block has no GDS on this machine yet. These figures rest on interim views and are estimates; the column must run again on the views of the routed block.

Clock tree and global route of lanes6b
--------------------------------------

``lanes6b`` (floorplan of e9fca24 without the region, tree hook of 9bbf300 with the SRAM buffer copies near their pins) was placed and built its tree on 8 threads. The tree hook cloned the 41 gates into 91 and added 32 gate delay buffers in two rounds; again no gate drove register pins directly. Repair on placement parasitics (worst path only, then hold)::

   [INFO RSZ-0032] Inserted 6682 hold buffers.
   worst slack max -47.31
   worst slack min 9.74
   tns max -16378.12

``make clock-tree CLOCK_STAGE=4_cts BLOCK_VARIANT=lanes6b``: 15,844 clock pins from 294.2 to 338.1 ps, skew 43.9 ps, both within the limits. The latest pins are now registers behind the DCT column gate's clones; the SRAM clocks are no longer the latest.

Global routing found no overflow before repair (4 min 54 s)::

   Layer   Resource   Demand   Usage (%)
   M2        443017   264527     59.71%
   M3        819237   426940     52.11%
   M4        936529   320093     34.18%
   M5        999052   226540     22.68%
   M6        806231    75746      9.40%
   M7        707760    34617      4.89%

The denser grid took 6% of the M7 and 7% of the M5 capacity that the first pass offered, with the usage of M2 and M3 within 1.5 points of the first pass. repair_design on global-route parasitics added 112 buffers on 65 nets. Setup repair on every failing endpoint, then hold repair, took an hour::

   [INFO RSZ-0094] Found 1043 endpoints with setup violations.
       final |  29 | 4796 | 392 | 15 | 572 | +0.3% | -78.985 | -1932.2 | -709.3 | 36 | u_dct_path/product_third\[1\]\[17\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1848 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2159 hold buffers.

Setup on global-route parasitics stood at -79.0 ps with 36 failing endpoints (TNS -1.93 ns), from 1,043; the worst endpoint, a DCT product register, did not move in the whole repair. Hold ended at +10.0 ps, but for 400 iterations the repair stood at -77.8 ps on the scan input of ``u_config/gate_cfg[41]`` before it found a fix. No antenna violation was found. The stage took 75 minutes in all. Detailed routing started on 12 threads with no other flow run beside it; its first iteration reached 80% in 15 minutes at 39 GB.

Edge pins and the column's grid
-------------------------------

The column's sign-off on interim views found 100 shorts between its M6 edge pins and the grid's M6 straps, which run out through the strips to the west and east die edges. The pin script now cuts each such strap back to the pin's spacing. A first version also removed every via in the cut part, M1 to M2 too, and the final report stopped on unconnected rail segments (PSM-0069); it also left the grid's own pin shapes where the straps had met the die edge. The version of 0177fe6 removes only vias to M6 and those pin shapes; on the first routed column it cut 134 straps, 37 vias and 256 supply pin shapes, and ``check_power_grid`` found both supply nets connected. The column then ran again from its grid stage.

The column's run with the cut straps (0177fe6) did not route clean: detailed routing stood at 404 to 417 markers from its sixth to its tenth iteration, Metal Spacing, end-of-line and shorts on M6 within 0.4 um of the west and east edges, between the signal wires leaving the edge pins and the cut ends of the straps. A strap cut back only to the pin's spacing leaves the wire no room to leave its pin. The run was stopped; the straps have to be cut back further into the strips.

With the straps cut back to 2 um from the edge pins (de7d571 onward), the column ran again from its grid stage on 3 threads: detailed routing went from 342 markers after its first iteration to none, and the flow reached GDS in 30 minutes. Sign-off on it (``-D block_stage=lanes6``, every check but mutants)::

   SIGNOFF PARTIAL rdo_column (not signed off): 21 passed; open: power, ir, drc, lvs, parasitics, levels, record; not run: mutants, frozen, antenna, rebuilt, goals, faults

Routing, crossings, grid, gatesim (14 of 14) and slack in both modes (24 of 24, setup +20.3 ps, hold +25.0 ps) pass. Power, ir, drc, lvs and levels wait for the routed block's GDS; parasitics reads the 528 nets that the copies' twin pins join by abutment as nets without parasitics (listed as a tool item). Every figure rests on interim views of the block and is an estimate.

Detailed routing and final stage of lanes6b
-------------------------------------------

Detailed routing ran on 12 threads, with the column's flow beside it on 3, and ended clean in 1 h 44 min (1 h 38 min in the router, peak 43.3 GB, with up to 17 GB in swap while a mutants run of the column was still going; that run was stopped). The markers after each iteration were 43,654, 7,513, 5,775, 271, 7, 3, 3 and 0. It left 782,061 um of wire and 1,503,665 vias. Fill, the final report and the GDS took 7 minutes.

``make clock-tree CLOCK_STAGE=6_final BLOCK_VARIANT=lanes6b`` (SS, extracted SPEF)::

   clock_tree: 15844 clock pins, arrival 304.0 to 436.2 ps, mean 324.7 ps
   clock_tree: 7352 ungated pins, 309.5 to 436.2 ps, median 325.5 ps
   FAIL insertion: 436.2 ps, over 350 ps
   FAIL skew: 132.3 ps, over 80 ps

Behind every clock gate the latest register arrives by 353.0 ps. The late pins are ungated: the latest, ``u_input/cfg_data[0]``, sees 324.9 ps of slew at SS on its clock pin, 108 ps after its leaf buffer's output, so one leaf net came out of routing far longer or more resistive than its estimate. Splitting that leaf on the routed database is work for the ECO stage, which has not run.

Sign-off of lanes6b before the ECO
----------------------------------

``signoff run signoff/bergamot_rdo.toml -D block_stage=lanes6b -j 6 --only ...`` with every check but bench, coverage, mutants, gatesim, equiv, drc, lvs and the project checks, on 6_final of lanes6b:

.. list-table::
   :header-rows: 1

   * - Check
     - First pass (lanes6, fd63276)
     - Second pass (lanes6b)
   * - slack
     - setup -413.8 ps at SS (771 endpoints, TNS -41.96 ns); hold -42.7 ps at FF
     - setup -67.8 ps at SS in func (98 endpoints, TNS -1.915 ns); every hold item and TT setup pass (worst hold +0.9 ps)
   * - electrical
     - 614 pins over 320 ps at SS, worst 799 ps; five scan ports without a port buffer
     - 84 pins over 320 ps at SS, worst 421.2 ps (u_rate_est/_27983_/A1)
   * - ir
     - 1.163% on VDD, 1.316% on VSS
     - 0.31% on VDD, 0.36% on VSS (pass)
   * - rtl
     - 1,142 registers' next states differ
     - pass
   * - clocks
     - 172.2 ps of clock slew at TT on 8 pins
     - 326.2 ps of clock slew at TT on 29 pins of one leaf (u_input/cfg_data[0] the worst)
   * - routing
     - pass
     - one spot on M4 at (58.132, 106.938) um, VSS against u_dct_path/net23276: an end-of-line keep-out and a spacing marker that the router's last iteration did not report
   * - power, parasitics, grid, crossings, macros, corners, placement, size, structure, sdc, constrained, exceptions
     - pass
     - pass (power 73.95 mW on the workload at TT)

The worst setup path runs from ``u_dct_path/g_second[1].u_second/q`` to ``u_dct_path/product_third[1][17]``, the endpoint that repair at global route could not move. Slack figures rest on the SRAMs' typical-only views and are estimates. The run took 33 minutes and ended in SIGNOFF FAIL, since the rtl and ir rows that it found nothing under were still listed (they are removed since). The leaf behind the late clock pins is ``clkbuf_leaf_7_clk_regs``: its input arrives at 300.5 ps with 38 ps of slew, and its 29 sinks at 436 ps with 325 ps. The ECO stage, which is to repair the last setup paths, the slew pins, that leaf and the routing spot on the routed database, has not run.

Column mutants with the new bench tests
---------------------------------------

With the five column bench tests added after the first run (config, edges, isolated, stalls, gates), ``signoff run signoff/rdo_column.toml -D block_stage=lanes6 --only mutants -j 4`` (16 minutes) passes: 27 of 30 caught in the overall draw (first run 25 of 30, 83.3% against 85%) and 16 of 20 in control logic, with one equivalent mutant in each draw. The survivors include the clock gate's test-enable stuck at 0, which shows only with scan_en high, and four control mutants in the estimator and the statistics unit.
