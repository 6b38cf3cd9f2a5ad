Column bring-up on the interim block abstract
=============================================

The column flow was taken through floorplan, placement, the clock tree and routing on the abstract of the block's first placement (``make block-views BLOCK_VIEW_STAGE=3_place.odb``), so that the run on the routed block is a rerun. The block was not routed, so its views have ideal clocks and placement parasitics, no GDS exists and every timing figure below is an estimate at best. The flow ran on 2 threads.

Views of the interim block
--------------------------

``make block-views`` wrote the LEF (236.25 x 158.22 um, 264 twin pairs on M5 and M7), the three Liberty views, the netlist, a mean register arrival of 0 ps (ideal clock) and a vectorless power of 277 mW at TT. Each view took about a minute in a session of its own. ``make check-twins`` passed on the LEF::

   PASS twins: 264 north pins of bergamot_rdo have their south twin on the same layer, x and width

Traps and fixes
---------------

Every stage restarted from synthesis. ORFS takes the column-synth netlist through ``SYNTH_NETLIST_FILES``, but then writes no canonical RTLIL, which its later stages depend on. Each call of the ORFS make (floorplan, place, cts, ...) therefore rebuilt the whole column. The column's make now hands the netlist over itself, writing the clock period file, an RTLIL marker, the netlist and the SDC in the order of ORFS's dependencies. Note that the column's SDC must not be edited while a run is under way, because ORFS regenerates its clock period file from it and the cascade starts again.

The column's SDC gave ``rst_n`` no input delay, so the copies' ``rst_n`` pins were unconstrained endpoints::

   Warning: There is 1 input port missing set_input_delay.
     rst_n
   Warning: There are 6 unconstrained endpoints.
     rec_data[127]  rec_data[31]  rec_data[79]
     u_plane0/rst_n  u_plane1/rst_n  u_plane2/rst_n

``rst_n`` now has an input delay of 0 against ``clk_copies``, as in the block's SDC, with the 455 ps bound replacing its check. The three ``rec_data`` bits are bit 31 of each copy's record, the top bit of the candidate cost, which synthesis ties low (``TIELOx1`` in the block's netlist). The block's model then has no arc to that pin, and the column's early sign-off with the views in place fails on it::

   FAIL  constrained  17 of 19 items passed
           fail endpoints/func: 3 endpoints are unconstrained: rec_data[127], rec_data[31], rec_data[79]

Without the views (as in CI) the same early run passes, because the copies are then black boxes. The tie will stay in the routed block, so this needs a decision at the block's interface (a cost field that can reach bit 31, or a stated constant bit) before the column can sign off.

The interim view gives ``clk`` the whole unbuffered flop load of a copy (3,096 fF). The column's tree of five buffers then drove 3 pF into each copy pin, and the copies' clocks arrived at 7,371, 8,237 and 8,083 ps, with setup at -7,157 ps and hold at -1,742 ps after the tree. These figures say nothing about the column. A block view from after the block's tree (``4_cts`` at the earliest) is needed before the column's clock and port timing mean anything.

Global routing stopped at pin access::

   [ERROR DRT-0073] No access point for u_plane0/clk (bergamot_rdo).
   [ERROR DRT-0073] No access point for u_plane1/clk (bergamot_rdo).

A copy is 158.22 um tall, which is no multiple of the M4 pitch (0.048 um) or the M6 pitch (0.064 um), so the horizontal pins of ``u_plane1`` lie 12 nm and those of ``u_plane0`` 24 nm off the column's tracks. Only the two ``clk`` pins on M4 found no access point. The column now adds each copy's own M4 and M6 track patterns (``flow/rdo_column/make_tracks.tcl``), and global routing then passed with no overflow (13,576 um of wire, 2,370 nets). A block height that is a multiple of 8.64 um would avoid the extra patterns, and this is worth settling before the block's outline is frozen.

The platform sets ``MAKE_TRACKS`` after the design's config, so it is given on the ORFS command line, as ``DONT_USE_CELLS`` is.

Detailed routing was stopped by hand after 38 minutes, in its second iteration, because it would not have reached GDS in the time that the run had. The first iteration took 27.6 minutes (54 minutes of CPU on 2 threads) for 11.3 mm of wire and left 648 violations, most of them on M4 next to the copies' west pins:

.. list-table::
   :header-rows: 1

   * - Violation
     - M2
     - M3
     - V3
     - M4
     - V4
     - M5
     - M6
     - V6
     - M7
   * - eolKeepOut
     - 0
     - 0
     - 0
     - 128
     - 0
     - 13
     - 0
     - 0
     - 0
   * - Rect Only
     - 0
     - 0
     - 0
     - 96
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Metal Spacing
     - 62
     - 3
     - 0
     - 54
     - 0
     - 55
     - 51
     - 0
     - 6
   * - Short
     - 0
     - 0
     - 3
     - 34
     - 1
     - 1
     - 32
     - 0
     - 2
   * - CutSpcTbl
     - 0
     - 0
     - 29
     - 0
     - 2
     - 0
     - 0
     - 11
     - 0
   * - EOL, NS Metal, Recheck
     - 0
     - 4
     - 0
     - 43
     - 0
     - 18
     - 0
     - 0
     - 0

The second iteration stood at 604 violations halfway. M4 is the layer with the extra track patterns, and its Rect Only and end-of-line keep-out markers point at wires that leave the copies' off-grid pins. The slow progress points at the copies' full-area obstructions on M1 to M7 and the 2 x 2,400 vias of the M7 to M8 and M8 to M9 joins over them. Neither was analysed further in this run.

Static drop at the bumps
------------------------

The final report's hook (``flow/rdo_column/pre_final_report.tcl``) was run on its own on the placed column, since routing did not finish. Its first run stopped on the ground net::

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (253.530um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The core started on the die edge, so the bottom VSS rail lay half outside the die and the grid generator had dropped its vias (PDN-0195). The core now stops one row short of the die at the north and south edges, with the copies still placed from the die's corner, and the grid then had no dropped via at all. With the copies at 277 mW each (the vectorless TT figure of the interim views) and the supply at 0.63 V, the drop fed at bumps was:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of the supply
   * - VDD
     - 41.1 mV
     - 6.53%
   * - VSS
     - 34.7 mV
     - 5.50%

Both are far over the column's 1.5%. The three copies draw 0.83 W over 0.125 mm2 (6.7 W/mm2), about four times the density at which a 50 um bump feed on 1.6 um straps has read 1.3% on this kit, so either the vectorless figure is far too high or M8 and M9 need much wider straps. The block's own power run on the workload must settle the figure first.

What was not run: detailed routing to the end, the final report itself, the GDS merge, and the column's sign-off. Flat timing ran only as an estimate (below).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - floorplan
     - 253.53 x 491.94 um, copies at y = 8.64, 166.86 and 325.08 um, 1,182 pins against their copy pins, M1 to M7 of the strips' grid left out over the copies
   * - placement
     - 1,181 port buffers in their strips (344 west, 309 east, 264 north, 264 south)
   * - clock tree
     - 5 buffers, clock at the copies 7.4 to 8.2 ns (interim view, see above)
   * - global route
     - no overflow after the extra track patterns
   * - detailed route
     - stopped in iteration 2, 648 violations after iteration 1

Flat timing estimate
--------------------

``make flat-timing FLAT_ESTIMATE=1 FLAT_BLOCK_SPEF= FLAT_COLUMN_SPEF=`` on the interim block netlist (``build/views/bergamot_rdo.v`` from 3_place) and the column-synth netlist, with ideal clocks and no wires, took about two minutes a session. All four sessions passed. These are estimates and say nothing yet about skew between the copies.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup, pass-through (both joints)
     - 723.5
     - 797.4
     - 9,814.5
     - 9,888.4
   * - hold, pass-through (both joints)
     - 89.6
     - 41.3
     - 89.6
     - 41.8
   * - setup, column inputs
     - 377.7
     - 413.3
     - 377.7
     - 413.3
   * - setup, column outputs
     - 240.7
     - 341.9
     - 5,741.7
     - 5,857.0
   * - hold, column inputs
     - 15.3
     - 1.2
     - 15.3
     - 3.3
   * - hold, column outputs
     - 82.4
     - 39.5
     - 83.1
     - 39.6

The worst hold slack inside the copies was -16.5 ps at FF, which is the block's own unrepaired hold at 3_place. ``make flat-timing-negative`` showed the script failing on a missing block SPEF.
