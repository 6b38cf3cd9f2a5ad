Flow bring-up through placement
===============================

Before the RTL existed the flow ran on a placeholder netlist with the block's ports, the four SRAMs behind their wrappers, the 264-bit pass-through register, three clock gates and about 40,000 cells (4,090 flops). It served only to find faults in the scripts. The placeholder is not kept, and none of its timing figures carry over to the design.

Channel blockage
----------------

The first placement stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 69 instances:
   [INFO DPL-0035]  u_tile_buf/g_set\[0\].u_high/place3060
   [ERROR DPL-0036] Detailed placement failed.

The 69 cells were repair buffers of the 256x32 pins and pass-through port buffers, all in the channel between the two SRAMs of a set. The channel carried a partial blockage (30% density). Global placement took it as partial, while the detailed placer took it as hard, so the buffers had no legal row. The channel blockage was made soft: global placement keeps logic out of the channel, and repair buffers may still be legalized there.

Pass-through region
-------------------

An inclusive region for the pass-through registers in the gap between the SRAM sets made global placement diverge (``GPL-0305``), as an exclusive one did. Without the region the placer put the registers in the gap anyway, since their pins sit north and south of the SRAM column. That region was dropped, and the floorplan check now holds the registers to the gap.

Estimator fence
---------------

The exclusive fence that keeps the estimator at the center placed cleanly in global placement, but the placement check after ``improve_placement`` failed::

   [WARNING DPL-0008] Region placement check failed (11).
   [ERROR DPL-0033] detailed placement checks failed.

``improve_placement`` moved 11 cells across the fence edge. With ``detailed_placement`` and ``optimize_mirroring`` alone the check passed, so the flow sets ``ENABLE_DPO = 0``. The fence box is also snapped to rows and sites.

Constraint and supply checks
----------------------------

The first run of the CI checks found two faults:

- ``u_reset_sync`` first stage ``D`` was an unconstrained endpoint. A ``set_max_delay -from rst_n`` with no input delay on ``rst_n`` gives the path no start. The SDC now sets an input delay of zero on ``rst_n`` and keeps the bound and the hold exception.
- Port buffers and repair buffers added in placement had no supply connection. ``global_connect`` now runs after detailed placement.

Synthesis threshold voltages
----------------------------

With LVT, RVT and SLVT offered to ABC, a netlist of 138,898 cells had 74% RVT and no SLVT, and the earlier run with SLVT allowed had 28% SLVT. Synthesis now maps to LVT only. SLVT enters only through timing repair and RVT only through leakage recovery.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - partial channel blockage
     - DPL-0036, 69 cells unplaced
   * - pass-through region
     - GPL-0305 in global placement
   * - estimator fence with improve_placement
     - DPL-0033, 11 cells outside the fence
   * - soft channel blockage, fence, no improve_placement
     - placed; floorplan, scan and CI checks pass
