Logic depth of the decision and DCT units
=========================================

The first placement of the block (its run record, Results) failed setup by 217 ps, and the floorplan, with no wires, already by 59 ps. Almost all of the first 1,600 failing endpoints start and end inside ``rdo_dct_path`` (716) or ``rdo_decide`` (710), with 53 more from ``rdo_rate_est`` into ``rdo_decide``. The worst path ran from ``u_decide/dist_seq[0][0]`` to ``u_decide/copy_cost[1][27]``, so the problem is logic depth and not wires.

Estimate
--------

Each unit was synthesized alone with Yosys (``read_slang``, ``synth -flatten``, ``dfflibmap``, ABC with the flow's speed script at ``-D 909``) on the LVT slow-corner Liberty, without resizing, and timed in OpenSTA at 909 ps with 27 ps of setup uncertainty, a 1.05 late derate and no wires. Figures are data arrival plus setup of the worst register-to-register path. This is an estimate on an unsized netlist, so it lies well above what the flow reaches after repair. In it a 30-bit register-to-register add alone takes 529 ps.

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (d23c083)
     - After
     - Worst path after
   * - ``rdo_decide``
     - 1094 ps
     - 1052 ps
     - ``copy_cost`` to ``rec_data`` (record sum)
   * - ``rdo_decide``, rate input to product (150 ps input delay)
     - 1185 ps
     - 689 ps
     - ``rate_tb`` to ``product_sum``
   * - ``rdo_dct_path``
     - 1118 ps
     - 1085 ps
     - ``product_third`` to ``dct_wr_bins``
   * - ``rdo_ts_path``
     - 916 ps
     - not changed
     - into ``level`` (quantization)
   * - ``rdo_stats``
     - 736 ps
     - not changed
     - into ``gradient`` (gradient sum)

Changes
-------

- The DCT path reads each column straight into its butterfly, without the read register, and a 4x4 column is read a second time for rows 4 to 7. The read and butterfly stage rises from 730 to 1048 ps in the estimate, still below the unit's worst.
- The DCT path raises ``dct_done_valid`` with the last level write instead of a cycle later. The estimator loads the job in that cycle and reads it from the next one, after the write has landed.
- The decision keeps ``lambda * R`` as a sum and a carry vector from a 3:2 compressor tree and adds both in the cost update. The late rate input from the estimator no longer meets a carry chain before its register, which was the worst path of the placed design.

The two DCT changes take two cycles off the DCT levels, which the decision can spend later.

.. list-table::
   :header-rows: 1

   * - Bench figure
     - Before (d23c083)
     - After
   * - ``decision_latency_cycles`` (latency run)
     - 44
     - 42
   * - ``cycles_per_64_samples`` (workload run)
     - 18.50
     - 18.32

What is open
------------

- The target of about 620 ps per register path is not met in this estimate by any of the four units. The cost update, the head copy and the record stage of ``rdo_decide`` and the column sums, quantization and distortion of ``rdo_dct_path`` each hold one or more carry chains of 25 to 35 bits, so each needs another stage or a carry-save split to get there.
- The record stage cannot take a stage without giving back latency, and the DCT path has no more cycles to give before the gate. Stages in the DCT distortion chain are free, because the DCT distortion reaches the decision 7 cycles before the DCT rate in the latency run.
- No synthesis or placement of the whole block was run on these changes, so the placed slack is not known. Reading ``3_place.odb`` of the first placement with our own script, without the flow's wire settings, gave -79 ps. We did not look into the difference from the flow's -217 ps.
- The workload run still fails at 18.32 cycles per 64 samples against 17.5.
