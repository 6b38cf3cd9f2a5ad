Second placement of the block
=============================

The second placement took the RTL with three TS level slots in the estimator and the first round of shorter decision and DCT paths (e7ebef3, runs/rtl_timing.rst, runs/bench.rst) through synthesis, the floorplan and placement on 4 to 6 threads, with the flow of 8748c44. Synthesis gave 129,534 cells (18,208 um2), 3,092 more than the first synthesis at six lanes, most of them the third TS slot's registers.

A first attempt stopped in global placement::

   [INFO GPL-0014] Region name: estimator.
   [INFO GPL-0015] Region area:                  4512.612 um^2
   [INFO GPL-0017] Fixed instances area:         3109.039 um^2
   [ERROR GPL-0301] Utilization 216.005 % exceeds 100%.

Hard placement blockages over the SRAM halos had been added to keep global placement out of them (check_floorplan.srams). Global placement counted their area as fixed inside the estimator's fence as well, which left the fence no room. The blockages were taken out again, and the keep-out miss at global placement stays listed.

Results
-------

Setup at the slow corner, 5% derates, 27 ps uncertainty, placement parasitics, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Stage
     - First placement (b710ff2)
     - Second placement (e7ebef3)
   * - floorplan, before the stock repair, no wires
     - -285 ps, 1,092 endpoints
     - -137.7 ps, 448 endpoints
   * - floorplan, after the stock repair, no wires
     - -59 ps
     - -0.008 ps
   * - detailed placement, before timing repair
     - -219 ps
     - -258.4 ps
   * - detailed placement, after a WNS-only repair
     - -217 ps (full repair)
     - -137.2 ps, TNS -116.1 ns, 1,820 endpoints

The repair after placement was a WNS-only ``repair_timing -repair_tns 0`` in a script of its own on 3_place, with the constraints of 93451ca, in which the flow mode gives scan_en the shift clock's budget. The first try of the flow's own repair stage on the same database started at -276.5 ps on the SE pin of an estimator register: in the flow mode scan_en was timed at the functional clock into 14,000 scan flops, which repair cannot and need not meet.

The failing endpoints of the placed design before repair, by unit (slack below 0, first 5,000)::

   pair   870  u_decide -> u_decide
   pair   837  u_dct_path -> u_dct_path
   pair    64  u_stats -> u_dct_path
   pair    57  u_config -> u_ts_path
   pair    53  u_ts_path -> u_ts_path

   path   -258.4 ps  u_decide/dist_value[0][60]$_DFFE_PP_/QN -> u_decide/copy_dct[2]$_DFFE_PP_/D
   path   -251.2 ps  u_decide/update_path$_DFF_P_/QN -> u_decide/copy_dct_cost[3][29]$_DFFE_PP_/D

Placement costs about 250 ps over the wireless estimate. The worst paths start at single registers with a large fanout (``update_path``, bits of ``dist_value``) that steer wide selects across the decision unit, and at the DCT column operands, whose select index reaches the read multiplexers through a long buffer chain.

What is open
------------

- Setup misses by 137 ps after repair, against the issue's aim of about -45 ps at placement. The fixes are in the RTL: copies of the high-fanout control registers, one-hot selects on the wide multiplexers, and more stages on the distortion products, which arrive five cycles early.
- The clock tree was not built on this placement, and it was not routed.

Layout
------

runs/place.png is this placement (``make place-picture`` on 3_place). The estimator keeps its fence at the center and the SRAMs fill the east edge as planned. The DCT path, the largest unit at about 52,000 cells, fills the whole west half north and south of the estimator, the decision unit lies north-east and the TS path south-east, so the TS path is not north of the center as the plan put it. The 264 pass-through registers sit around the gap between the SRAM sets, 33 of them outside it in the CI run's global placement.
