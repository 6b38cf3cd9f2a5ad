Liberty views against the block's STA
=====================================

``make compare-views`` reads each view ``build/views/bergamot_rdo_<corner>.lib`` with its own Liberty reader and compares it with the block's own STA on the database named by ``VIEW_DB`` (``6_final.odb`` by default). Every corner runs in an openroad session of its own that reads only that corner's Liberty. The constraints are the block's SDC in the flow mode with ``SDC_DRIVE_CLOCK = 0``, as for the views. A routed database brings its SPEF, and an unrouted one is estimated from the placement.

Every arc of the view is compared, and every port of the block must have the arcs that its STA implies:

.. list-table::
   :header-rows: 1

   * - View arc
     - Block figure
   * - ``setup_rising``, rise and fall
     - worst of data delay from the pin plus setup time minus the capture clock latency, over all checks the input reaches
   * - ``hold_rising``, rise and fall
     - worst of capture clock latency plus hold time minus the earliest data delay from the pin
   * - ``rising_edge`` (``output_max``)
     - latest arrival at the output from the rising edge at ``clk``, at the SDC's load
   * - ``rising_edge`` (``output_min``)
     - earliest arrival at the output, at the SDC's load
   * - ``min_clock_tree_path``, ``max_clock_tree_path``
     - earliest and latest clock arrival at the register and SRAM clock pins

Clock uncertainty is left out of the block figures, because a top applies its own. Tables are read at the SDC's load on each output plus the view pin's own capacitance, which a top counts into the net, and at the slews that STA sees at the pins. A difference over 5 ps, a table, timing type or mode that the reader does not know, two arcs that a top would merge, or an arc on one side only fails the corner. Each corner also has OpenSTA time the view in a top of one copy (``reading``), and its arrivals must agree with the reader's within 0.05 ps.

Calibrated views
----------------

Since the third pass, ``flow/rdo_column/views.tcl`` calibrates each view in the session that writes it (``scripts/view_sta.tcl``): every setup and hold constraint and every clock latency takes the block figure above, and every clock-to-output table is moved by the difference at the SDC's load, to the block's latest arrival divided by 1.05. A top derates a copy's clock-to-output arcs as cell delays (5% early and late, as rdo_column.sdc does for every cell and as sign-off requires), while it does not derate timing checks, so the top then reads the block's figures. The comparison applies the same factors to the view's clock-to-output values (late for ``output_max``, early for ``output_min``), and fails unless rdo_column.sdc derates every cell by them.

The calibration and the comparison share the definitions of the block figures (``scripts/view_sta.tcl``), so the comparison checks that the written view, read back with its own Liberty reader in a session of its own, holds those figures at the points where a top reads it. It does not check the definitions themselves.

Earliest clock-to-output
------------------------

With one delay per arc, a top read the early delay as the latest arrival times 0.95 / 1.05, and the views of the database then recorded, 6_final of lanes6_eco3, lay after the block's earliest arrival by up to 33.5 ps at SS, 25.4 ps at TT and 20.3 ps at FF, on all 750 output values at every corner.

Cause
~~~~~

The earliest and latest path to every output and edge were read and edge on that database, one openroad session a corner with its SPEF, as compare_views.tcl loads it. At all three corners both paths of each of the 750 values start at the same register and run through the same cells and edges, so neither reconvergence, a second start register, a repair chain nor the SDC's output delays is the cause. The early analysis reads the lower end of the Liberty pin capacitance ranges (``rise_capacitance_range`` and ``fall_capacitance_range``, for instance 1.74 to 2.34 fF on the input of ``BUFx16f_ASAP7_75t_SL``), so every net carries less load and every edge is faster than the 0.95 derate alone would make it. The effect adds up over the nine clock buffers down to the launching register and over the output path. ``rec_valid`` at SS, falling:

.. list-table::
   :header-rows: 1

   * - Stage
     - Latest (ps)
     - Earliest (ps)
     - Earliest minus 0.905 of latest (ps)
   * - clock to ``u_decide/rec_valid$_SDFF_PN0_/CLK``
     - 280.96
     - 241.32
     - -12.9
   * - CLK to QN (12 loads)
     - 140.79
     - 118.96
     - -8.4
   * - ``u_decide/_21941_`` (INVx4, 18 loads)
     - 85.15
     - 66.91
     - -10.1
   * - ``output698`` (BUFx2)
     - 65.39
     - 57.12
     - -2.1
   * - wire to the port
     - 7.05
     - 6.38
     - 0.0
   * - arrival
     - 579.34
     - 490.69
     - -33.5

The wire, which has no pin capacitance of its own, keeps exactly the derates' ratio. On ``pt_out_data[255]``, a pass-through register with one inverter and the port buffer behind it, the clock alone accounts for 12.5 of 18.1 ps. A change to the block's flow that drives each output from one register beside its pin would therefore keep 12 to 13 ps at SS from the clock tree, more than the 5 ps allowed, so the views were fixed instead and no hook was written for the block's flow.

Fix
~~~

Each output now carries two ``rising_edge`` arcs, one with mode value ``late`` (the latest arrival divided by 1.05, as before) and one with mode value ``early`` (the earliest arrival divided by 0.95), both of the cell's ``mode_definition (arrival)``. A small library showed that OpenSTA keeps arcs of different modes apart and times both, since neither the column's flow nor sign-off selects a Liberty mode. It takes the later arc for setup and the earlier for hold. It merges two arcs alike in type and mode into the first. The early arc is never the later one, because both tables have the model's slope and the earliest arrival is at most 0.905 of the latest. The column reads the same files, so no configuration changes.

The comparison takes an output's latest arrival from its latest arc and its earliest from its earliest, and fails on two arcs that share type and mode. It also has OpenSTA read the view in a top of one copy (``reading``), with a propagated clock, the SDC's loads and the column's cell derates. With an ideal clock, OpenSTA takes the view's clock tree path off every clock-to-output arc, so the check propagates the clock as sign-off does.

The top reading found a second fault in the views. OpenSTA counts the view pin's own capacitance into the net, and ``write_timing_model`` gives an output the capacitance of its wire inside the block (up to 25.7 fF on ``pt_out_data[234]``). A top that drives the SDC's 10 fF therefore read the tables of the previous views at up to 35.7 fF. From those tables, the latest arrival read that way lies up to 68.8 ps late at SS on the pass-through outputs, 14.8 ps on ``in_ready`` and 3.9 ps on ``rec_valid``, with 414 of 750 values over 5 ps. The calibration now moves each table at the SDC's load plus the pin's capacitance, and the reader reads it there.

Results
~~~~~~~

Worst difference of the top's reading from the block's STA, in ps. Before is ``make compare-views`` on the hand-off views of that database, with one arc per output and the tables read at the SDC's load alone. After is the same target on views written by ``make block-views VIEW_DIR=build/views_s11`` from the same database.

.. list-table::
   :header-rows: 1

   * - Item
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - setup, hold
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - clock to output, latest
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - clock to output, earliest
     - 33.48
     - 0.00
     - 25.37
     - 0.00
     - 20.30
     - 0.00
   * - clock latency
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - OpenSTA against the reader
     - not run
     - 0.00
     - not run
     - 0.00
     - not run
     - 0.00

The "before" figures for the latest arrival leave out the pin capacitance, which the previous reader did not count. From the slow report::

   PASS output_max: 750 values within 5 ps, worst 0.00 ps (res_data[12] cell_fall)
   PASS output_min: 750 values within 5 ps, worst 0.00 ps (pt_out_data[167] cell_rise)
   PASS latency: 4 values within 5 ps, worst 0.00 ps (clk cell_rise)
   PASS reading: 1500 values within 0.05 ps, worst 0.00 ps (rec_valid cell_fall max)
   compare_views: every arc within 5.0 ps at slow

At the column the copies' outputs now arrive earlier. Read from the tables at 10 fF plus the pin's capacitance, the earliest arrival at FF moves 11.8 to 39.7 ps earlier on the pass-through outputs and 11.5 to 21.9 ps on the east outputs (19.1 to 80.6 ps and 18.1 to 36.3 ps at SS), and the latest moves up to 31.2 ps earlier at FF and 68.8 ps at SS on the pass-through outputs. The routed column was timed (6_final of rdo_column/base with its SPEF, func mode, the corner's role) in openroad on the previous and on the new views:

.. list-table::
   :header-rows: 1

   * - Paths through
     - FF hold before
     - FF hold after
     - SS hold before
     - SS hold after
     - SS setup before
     - SS setup after
   * - ``u_plane1`` pass-through inputs
     - 73.3
     - 60.3
     - 148.4
     - 127.3
     - 373.0
     - 429.6
   * - ``u_plane2`` pass-through inputs
     - 85.1
     - 72.1
     - 170.4
     - 149.3
     - 365.5
     - 422.1
   * - copy outputs to column outputs
     - 59.9
     - 46.7
     - 120.6
     - 97.2
     - 46.2
     - 102.1

Slacks are in ps. The column's worst hold stays at ``u_plane1/res_ready`` (+37.2 ps at FF, +88.5 ps at SS, as in its sign-off), which the output arcs do not reach, so hold on the copies' outputs keeps more than 46 ps.

What was run
~~~~~~~~~~~~

- Path reports and the start registers of both paths to every output, one openroad session a corner on 6_final of lanes6_eco3 with its SPEF.
- ``make block-views`` and ``make compare-views`` with ``VIEW_DIR=build/views_s11``, then both with the default ``VIEW_DIR``, so ``build/views`` holds the new views, which equal those of build/views_s11. ``make compare-views-negative`` on the new slow view.
- The column timed in openroad on both sets of views, at FF and SS. The column's flow and its sign-off were not run again on the new views, and flat timing, which reads the block's netlist and not the views, was not run.

The SRAMs have typical views only, so the block's figures at SS and FF, and the views calibrated to them, are estimates to that extent.

Interim runs
------------

No routed database or hand-off view exists yet. Views of the project's own were written from a copy of the main build's ``4_cts.odb`` (``make views``, parasitics estimated from the placement) and compared them with the same database. Every figure here is an estimate and rests on the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - Worst difference (ps)
     - slow
     - typical
     - fast
   * - setup
     - 34.24
     - 26.23
     - 23.77
   * - hold
     - 27.32
     - 20.72
     - 17.12
   * - clock to output, latest
     - 32.66
     - 24.35
     - 19.69
   * - clock to output, earliest
     - 90.26
     - 64.24
     - 50.16
   * - clock latency
     - 22.67
     - 17.95
     - 15.32

Every corner fails, for three reasons, of which the second is not yet understood:

- ``write_timing_model`` leaves out the SDC's timing derates (5% on cells and nets, 10% on the SRAMs). The latency at slow reads 325.94 ps in the view against 309.64 ps in the block, which is exactly 309.64 / 0.95. In a scratch run of the comparison with every derate set to 1.0, setup, hold and latency agreed within 0.03 ps at slow, which also shows that both sides measure the same paths.
- Without derates, 496 of 748 clock-to-output values are still more than 5 ps later in the view than in the block (``in_ready`` 532.42 ps against 502.53 ps at 10 fF, and up to 32.33 ps among those printed). A view written with ``set_load 0`` on the outputs gave the same tables, so the SDC's load is not the cause.
- The view holds one delay per arc, the latest, so the earliest arrival that a top needs for hold lies before the view's figure by more than 5 ps on all 748 output values at slow, also without derates. A top that reads hold from these views is optimistic by that much.

The views themselves therefore need derates folded in and a separate early delay, or the column must apply them, before this check can pass.

Negative case
-------------

``make compare-views-negative`` copies the slow view through ``tests/cases/view_edited_arc.py``, which sets the rising setup of ``in_valid`` to 999 ps, gives the hold arc of ``scan_en`` the timing type ``removal_rising`` and takes the modes off the two clock-to-output arcs of ``rec_valid``. It gives the comparison a copy of rdo_column.sdc whose late cell derate reads 1.03. The comparison must report all four, and the merged arcs both in the reader and in OpenSTA's reading, which then takes the early arc for setup as well::

   FAIL parse: rec_valid: two rising_edge arcs in the same mode, of which a top reads only the first
   FAIL parse: scan_en: timing type 'removal_rising' is not compared
   FAIL parse: rdo_column.sdc does not derate every cell late by 1.05, as the views assume
   FAIL setup: in_valid rise_constraint: view 999.00 ps, block -24.19 ps, off 1023.19 ps
   FAIL reading: rec_valid cell_rise max: OpenSTA 560.29 ps, reader 596.28 ps, off 36.00 ps
   FAIL reading: rec_valid cell_fall max: OpenSTA 542.34 ps, reader 579.34 ps, off 37.00 ps
   compare-views-negative: edited value, unread arc, merged arcs and column derate detected

Run times: about 1 minute to write a view and 10 minutes to compare one corner at 130,000 cells.
