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
     - earliest arrival, since the view holds one delay per arc and a top times hold with it
   * - ``min_clock_tree_path``, ``max_clock_tree_path``
     - earliest and latest clock arrival at the register and SRAM clock pins

Clock uncertainty is left out of the block figures, because a top applies its own. Tables are read at the SDC's load on each output and at the slews that STA sees at the pins. A difference over 5 ps, a table or timing type that the reader does not know, or an arc on one side only fails the corner.

Calibrated views
----------------

Since the third pass, ``flow/rdo_column/views.tcl`` calibrates each view in the session that writes it (``scripts/view_sta.tcl``): every setup and hold constraint and every clock latency takes the block figure above, and every clock-to-output table is moved by the difference at the SDC's load, to the block's latest arrival divided by 1.05. A top derates a copy's clock-to-output arcs as cell delays (5% early and late, as rdo_column.sdc does for every cell and as sign-off requires), while it does not derate timing checks, so the top then reads the block's figures. The comparison applies the same factors to the view's clock-to-output values (late for ``output_max``, early for ``output_min``), and fails unless rdo_column.sdc derates every cell by them.

The calibration and the comparison share the definitions of the block figures (``scripts/view_sta.tcl``), so the comparison checks that the written view, read back with its own Liberty reader in a session of its own, holds those figures at the points where a top reads it; it does not check the definitions themselves. ``output_min`` cannot pass this way: the view holds one delay per arc, and a top reads the early delay as that value times 0.95, later than the block's earliest arrival.

Interim runs
------------

No routed database or hand-off view exists yet. We wrote our own views from a copy of the main build's ``4_cts.odb`` (``make views``, parasitics estimated from the placement) and compared them with the same database. Every figure here is an estimate and rests on the SRAMs' typical-only views.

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

``make compare-views-negative`` copies the slow view through ``tests/cases/view_edited_arc.py``, which sets the rising setup of ``in_valid`` to 999 ps and gives the hold arc of ``scan_en`` the timing type ``removal_rising``, and gives the comparison a copy of rdo_column.sdc whose late cell derate reads 1.03. The comparison must report all three (the derate since the calibrated views)::

   FAIL parse: scan_en: timing type 'removal_rising' is not compared
   FAIL setup: in_valid rise_constraint: view 999.00 ps, block -120.22 ps, off 1119.22 ps
   FAIL parse: rdo_column.sdc does not derate every cell late by 1.05, as the views assume
   compare-views-negative: edited value, unread arc and column derate detected

Run times: about 1 minute to write a view and 10 minutes to compare one corner at 130,000 cells.
