First placement of the block
============================

The block at ``LANES = 6`` (128,214 cells in synthesis) was placed with the flow's floorplan, scan and fence scripts on 8 threads, through ``make place``. Synthesis took 13 minutes, the floorplan 15 (the stock timing repair at the floorplan alone took 555 s), global placement 26, and repair with detailed placement about 8.

Detailed placement first failed::

   [INFO DPL-0034] Detailed placement failed on the following 32 instances:
   [INFO DPL-0035]  u_rate_est/place33064
   [ERROR DPL-0036] Detailed placement failed.

The 32 cells were buffers that timing-driven global placement and repair inserted on the estimator's nets. They join no group, so the detailed placer had to push them out of the estimator's exclusive fence, which is full around them. A hook before detailed placement now adds every cell left inside the fence to the fence's group (696 cells), and detailed placement passed.

Results
-------

Timing is at the slow corner with placement parasitics, 5% derates, 27 ps of setup uncertainty, the scan netlist and the clock gates, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - floorplan, no wires
     - -59
     - -4,636
     -
   * - global placement (``3_3``)
     - -219
     - -118,601
     - -8 (SS), -14 (FF)
   * - placed and repaired (``3_place``)
     - -217
     - -122,217
     - -8 (SS), -13 (FF)

Placed design: 134,334 standard cells (LVT 130,937, SLVT 2,931 or 2.2%, RVT 466), 13,879 scan flops in eight chains of 1,734 and 1,735, core 234.09 x 156.06 um, 53.7% utilization at first placement against 51.9% on the synthesized netlist.

The failing endpoints lie inside two units. Of the first 1,600 failing endpoints, 716 start and end in ``rdo_dct_path`` and 710 in ``rdo_decide``, 53 run from ``rdo_rate_est`` to ``rdo_decide``, and 44 stay in ``rdo_ts_path``. The worst path starts at ``u_decide/dist_seq[0][0]`` and ends at ``u_decide/copy_cost[1][27]`` (-217 ps). These are logic depth in the RTL, not placement: the floorplan repair already saw the same units fail with no wires at all.

What is open
------------

- Setup misses by 217 ps at placement. The fixes lie in the RTL of ``rdo_decide`` and ``rdo_dct_path``.
- 88 of the 264 pass-through registers lie outside the gap between the SRAM sets. A region for them made global placement diverge in an earlier run.
- The DCT path, at 52,000 cells, fills the west half north and south of the estimator, where the plan put the TS path north of the center.
- Clock tree synthesis was not run.
