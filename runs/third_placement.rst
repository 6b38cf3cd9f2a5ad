Third placement of the block
============================

The third placement took the RTL with copies of the high-fanout control registers and a one-hot DCT column select (ffcd367, runs/rtl_timing.rst) through synthesis, the floorplan, global and detailed placement on 3 to 4 threads. Synthesis gave 129,042 cells (18,332 um2). The new rdo_register_copy wrapper keeps each copy as a register of its own, since Yosys had merged plain copies back into one despite ``(* keep *)``.

Setup at the slow corner, 5% derates, 27 ps uncertainty, scan flops and clock gates, placement parasitics, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Stage
     - Second placement (e7ebef3)
     - Third placement (ffcd367)
   * - global placement (3_3), before repair
     - -264.6 ps, 1,875 endpoints
     - -141.3 ps, 1,366 endpoints
   * - detailed placement (3_place), before repair
     - -258.4 ps
     - -139.0 ps, TNS -74.6 ns
   * - detailed placement, WNS-only repair
     - -137.2 ps
     - -12.9 ps, TNS -1.9 ns, 312 endpoints (1,395 at the start)

The repair is the same script as for the second placement, ``repair_timing -setup -repair_tns 0 -skip_last_gasp`` on 3_place with the constraints of main, in which the flow mode gives scan_en the shift clock's budget. The repair table read::

       0* |  0 |    0 |  0 |  0 |  0 | +0.0% | -139.0 ...
     650* |  0 |  585 | 28 | 10 | 31 | +0.0% |  -48.383 | -19573.3 | -32560.7 | 1395 | u_dct_path/column_odd_sum_part[0][20]
    1390* |  0 | 1227 | 62 | 17 | 95 | +0.1% |  -28.829 |  -9919.4 | -14658.0 | 1395 | u_dct_path/coefficient[0][49]
    final |  1 | 5508 | 92 | 20 | 161 | +0.1% |  -12.872 |  -1131.8 |  -1948.0 |  312 | u_ts_path/shift_product[1][22]

The block is now placed within 5% of the period at the slow corner (worst slack no worse than -45 ps). The remaining worst paths are logic depth with short wires: the decision's entry read with its 33-bit compare, the DCT row partial sums into the transpose buffer, and the DCT quantization sums into the levels. The repair worked on the worst endpoint at each step and resized 5,508 cells, mostly swapping them to faster flavors, so the SLVT share has to be read again on this database; it was not measured here. The clock tree was not built on this placement, and it was not routed.
