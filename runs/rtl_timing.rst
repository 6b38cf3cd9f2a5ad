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
- No synthesis or placement of the whole block was run on these changes, so the placed slack is not known. Reading ``3_place.odb`` of the first placement with a script of the project's own, without the flow's wire settings, gave -79 ps. The difference from the flow's -217 ps was not looked into.
- The workload run still fails at 18.32 cycles per 64 samples against 17.5.

Fanout of the update and read selects
-------------------------------------

The placement of 59b2838 (run of 93285c2, ``3_place.odb``, before any repair after placement) missed setup by 258 ps at SS, about 250 ps more than the floorplan had shown after its repair without wires. ``scripts/report_paths.tcl`` put 870 failing endpoints inside ``rdo_decide``, 837 inside ``rdo_dct_path``, 64 from ``rdo_stats`` into ``rdo_dct_path`` and 57 from ``rdo_config`` into ``rdo_ts_path``:

.. code-block:: text

   path   -258.4 ps  u_decide/dist_value[0][60]$_DFFE_PP_/QN -> u_decide/copy_dct[2]$_DFFE_PP_/D
   path   -251.2 ps  u_decide/update_path$_DFF_P_/QN -> u_decide/copy_dct_cost[3][29]$_DFFE_PP_/D
   pair   870  u_decide -> u_decide
   pair   837  u_dct_path -> u_dct_path

The worst paths were read with ``report_checks -fields {fanout cap slew}`` on the same database. Of the failing endpoints, 855 start at ``update_path`` alone. In its worst path ``update_path`` reaches the first gate of the update through a buffer tree of 28, 35 and 29 loads, which takes 360 ps, and the 33-bit compare behind it takes the rest. The worst path from ``dist_value[0][60]`` crosses the unit through six placement buffers and spends 330 ps in the path select before its adders. In the DCT path the gate from ``rdo_stats`` sets the half select of the column read, which drives every read mux through buffers of up to 36 loads (250 ps), and the column index alone selects one of eight columns for all 256 read bits of both halves. Most of the other DCT endpoints start at the row sums, whose 20-bit add ABC had mapped as a ripple of 17 ``MAJx2`` cells into the transpose buffer.

Changes
~~~~~~~

- ``rdo_decide`` chooses each update in the cycle before, as it did, and now registers one copy of the update's selects per TB: the one-hot entry read, the one-hot entry write, the path and the operand selects. Each copy drives only the adders and entries of its TB. The distortion operand is also registered per TB in that cycle, from the arriving distortion or ``dist_value``, so the adders no longer see a path mux behind ``dist_value``.
- The DCT-lower compare forms new - other with the path as its carry in and takes the sign, inverted for a TS update. This is the same sign bit as before, modulo 2^33, and takes the four 33-bit inversion muxes out of the compare.
- ``rdo_dct_path`` reads the transpose buffer through a one-hot copy of the column index per row, and each half has its own copy of the column phase. Both halves are read and take their butterflies, so the half select, which depends on the gate in the first read of a candidate, comes after the butterfly.
- Each of the four quantization lanes takes its own copy of ``second_valid``, and each dequantization lane its own copy of the scale.
- The dequantization and square products are split over two stages each. The DCT distortion arrives two cycles later (cycle 49), still ahead of the DCT rate terms.
- Synthesis merges equal registers of one module. A keep attribute on the process does not reach the flops of an unpacked array, and a first synthesis of these changes still held one ``update_path``, one dequantization scale and two of the four ``second_valid`` copies. The copies are therefore instances of ``rdo_register_copy``, and the flow keeps every instance as its own module. The column index and phase copies need no wrapper, because each steps from its own state. In the netlist of the final commit every copy is present (21 flops in each of the four decision copies, 12 in each scale copy).

Results
~~~~~~~

Both columns come from ``make floorplan`` and ``make place-gp`` at full size, and the placed figures from ``scripts/report_paths.tcl`` on ``3_3_place_gp.odb`` (global placement, before detailed placement and before any repair after placement), so before and after are read at the same stage. The bench figures come from ``signoff run signoff/bergamot_rdo.toml --only lock,design,bench``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (59b2838, run of 93285c2)
     - After (ffcd367)
   * - Cells after synthesis
     - 129,534
     - 129,042
   * - Floorplan, before repair (no wires)
     - -137.7 ps, 448 endpoints
     - -179.1 ps, 373 endpoints
   * - Floorplan, after repair (no wires)
     - -0.008 ps, 1 endpoint
     - +0.016 ps, 0 endpoints
   * - Global placement, WNS at SS
     - -264.6 ps
     - -141.3 ps
   * - Global placement, failing endpoints
     - 1,875
     - 1,366
   * - of these inside ``rdo_decide``
     - 870
     - 387
   * - of these inside ``rdo_dct_path``
     - 824
     - 796
   * - ``rdo_stats`` into ``rdo_dct_path``
     - 64
     - 0
   * - ``decision_latency_cycles``
     - 43
     - 43
   * - ``cycles_per_64_samples``
     - 16.204
     - 16.204

The worst placed paths after the change are logic depth with short wires:

.. code-block:: text

   path   -141.3 ps  u_decide/entry_dct_cost[1][94]$_DFFE_PP_/QN -> u_decide/copy_dct[0]$_DFFE_PP_/D
   path   -129.1 ps  u_dct_path/row_operand[1][14]$_DFF_P_/QN -> u_dct_path/row_odd_sum_part[1][37]$_DFF_P_/D
   path   -123.2 ps  u_dct_path/product_third[1][10]$_DFF_P_/QN -> u_dct_path/level[2][6]$_DFF_P_/D
   pair   796  u_dct_path -> u_dct_path
   pair   387  u_decide -> u_decide
   pair   131  u_ts_path -> u_ts_path
   pair    45  u_config -> u_ts_path

In the first of them the entry read takes four gates and the compare 20 more, and only one placement buffer sits on the path. The first floorplan of these changes, with the copies still merged (1289475), gave -146.0 ps before repair with 548 endpoints and +0.029 ps after.

What is open
~~~~~~~~~~~~

- Global placement still misses by 141 ps. The remaining paths are the compare in the decision update (entry read, 33-bit sum), the row partial sums and row results of the DCT path, its quantization sums into ``level`` and the TS path, which grew from 47 to 131 endpoints without a change to its RTL. The floorplan estimate before repair grew worse although the endpoint count fell, and it moves by tens of picoseconds with unrelated changes, because ABC maps each module anew.
- In the full netlist ABC maps adds that are not the module's worst path as ripple chains (17 ``MAJx2`` cells in the 20-bit row sum), while a test module of one registered 30-bit add, synthesized alone with the same ABC script and timed in OpenSTA, maps to 385 ps. This was not looked into further.
- Detailed placement, the repair after placement and the later stages were not run on this RTL. The timing-driven passes of global placement report -455 ps before their own repair in both runs, and the path behind that figure was not found.
- The ``rdo_config`` to ``rdo_ts_path`` paths (45 endpoints) start at the quantization setting, which has no local copy in the TS path.
