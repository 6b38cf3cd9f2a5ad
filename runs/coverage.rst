Coverage
========

``signoff run signoff/bergamot_rdo.toml --only coverage -j 3 --out build/signoff/coverage`` builds the bench with line and branch coverage and merges every run. The bar is 90% of lines and of branches.

On 5ea6ccb that command stops with an error, since the workload run fails on throughput (18.500 cycles per 64 samples). The figures come from a local copy of the design description that leaves out the workload run, the same copy as for the mutants. A missing run can only lower coverage. The column has its own coverage check and passed as configured with ``signoff run signoff/rdo_column.toml --only coverage -j 3 --out build/signoff/column-coverage``.

.. list-table::
   :header-rows: 1

   * - Configuration (5ea6ccb)
     - Lines
     - Branches
   * - block, ten runs without the workload
     - 99.61% (1515 of 1521)
     - 98.91% (545 of 551)
   * - column, two runs
     - 98.29% (1495 of 1521)
     - 96.19% (530 of 551)

Both are above the bar, so no exclusion and no run were added. The block's misses:

- rdo_dct_path.sv, line 282: both transpose halves waiting for the column stage at once.
- rdo_dct_path.sv, line 305: a DCT gate that does not start its columns in its own cycle, so the half stays pending.
- rdo_dct_path.sv, line 1059: the guard of the check that no row lands in a half before its last read.
- rdo_rate_est.sv, lines 193 to 195: a TS job started from a gate that came before the slot's last level write.

The input admits a candidate only when its resources are free. In every run the DCT slot was free when a gate came (a probe counted no cycle with both halves waiting, the workload included), and the TS gate never came before the last level write. These arms look unreachable. Since that rests on timing and not on a proof, they are listed here and not excluded.

The column misses more, because its bench loads only registers 0x00 and 0x03 with moderate values. Registers 0x01, 0x02, 0x04 and the parity injection are never written there, and no level of either path is clipped. The block bench covers all of those.

With the workload run, after the throughput fix, ``--only coverage`` gives 99.88% of lines (1,626 of 1,628) and 99.82% of branches (569 of 570) on the block (e7ebef3). Only rdo_dct_path.sv lines 282 and 283 stay unreached, the case of both transpose halves waiting for the column stage at once.
