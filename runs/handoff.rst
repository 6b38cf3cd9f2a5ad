Hand-off set on lanes6_eco3
===========================

The hand-off set built from 6_final of lanes6_eco3 of the fourth pass, which the current flow does not build. The set is superseded (Bergamot-RDO hand-off set, section Current set).


``make handoff``, ``make handoff-check`` and ``make handoff-check-negative`` ran from a clean checkout of e217a01, with the results, sign-off folders and ``build/views`` of ``lanes6_eco3`` in ``build``. The first ``make handoff`` wrote the views in 8.5 minutes with ``-j3`` and ``BLOCK_CORES=1``, the three sessions at once. A second checkout found the views' record unchanged, wrote no view and built the set in seconds. The 15 files take about 940 MB, of which the GDS is 208 MB and each SPEF 235 MB.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - files, MANIFEST, sign-off runs
     - pass. The block's sign-off says PASS and read this database and this SDC, and the column's says OPEN on its listed parasitics item.
   * - netlist
     - pass. Equal to the proved ``layout/final.v``.
   * - GDS
     - pass. Equal to the GDS that ``drc`` and ``lvs`` judged.
   * - abstract and Liberty against the column's run
     - pass. The LEF and the three views equal those in ``build/views`` then, and the three ``macros`` items pass.
   * - ``check-twins``
     - pass. 264 north pins have their south twin on the same layer, x and width.
   * - timing of the set
     - pass. All twelve figures equal sign-off's to 0.01 ps, for example setup 2.95 ps and hold 25.27 ps in func at SS, setup 209.87 ps and hold 7.03 ps in shift at FF.
   * - ``compare-views``
     - open. Setup, hold, the latest clock-to-output and latency lie within 0.00 ps at every corner. ``output_min`` is off by up to 33.48 ps at SS, 25.37 ps at TT and 20.30 ps at FF (``rec_valid``), then a listed miss.

handoff-check ended open, on ``compare_views.output_min`` alone, and took about 28 minutes, of which the three comparison sessions took 21. handoff-check-negative reported the cut netlist against its source and against the proved netlist, and the missing SS SPEF. A set that was missing altogether failed every part of handoff-check.

On c9dc38a the views carry an early and a late clock-to-output arc, and ``make handoff`` wrote them in 8.5 minutes. It then refused to build the set, because ``constraints/bergamot_rdo.sdc`` gained the flow mode's fanout limit after the block's sign-off run. The change leaves func and shift as they were, but the check compares the whole file. The set needs a sign-off run of the block on ``lanes6_eco3`` with the committed SDC, and handoff-check needs the column's sign-off on the new views. Neither was run here, and handoff-check has not run on these views.

The column's flow was not run on the hand-off files. The set has not been read by a tool outside OpenROAD and OpenSTA.
