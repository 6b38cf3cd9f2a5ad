Bench on the RTL
================

``signoff run signoff/bergamot_rdo.toml --only lock,design,bench`` runs the eleven runs of the block bench under Verilator. The column bench (two runs) passed from its first run.

BDPCM rows across gaps
----------------------

The first run on the full RTL (a59bc7c) failed four runs, all on BDPCM candidates with a gap in ``in_valid`` inside the candidate::

   fail run/test=config: BENCH FAIL at edge 675 (614484): record of candidate 31 (CU 1) differs
   fail run/test=random,seed=1: BENCH FAIL at edge 293 (267246): record of candidate 12 (CU 0) differs

The TS path shifted its level row and its running-sum row on every clock, so after a gap a vertical difference was taken against the wrong row. The rows now move only with valid beats (5aef771). After the fix 13 of 14 bench items pass.

Sustained throughput
--------------------

The workload run measures every cycle from the first beat to the last record of two tiles (2,048 candidates, 14.9% of them with both paths on some TB)::

   fail run/test=workload: BENCH FAIL at edge 38888 (35351010): sustained 18.983 cycles per 64 samples, limit 17.5

Streams of one content class showed where the cycles went (64 candidates each, own scratch bench):

.. list-table::
   :header-rows: 1

   * - Stream
     - a59bc7c
     - 3fbbc9c
   * - screen content, TS only
     - 16.81, 31 stall cycles
     - 16.33, no stall
   * - natural content, DCT only
     - 18.44, 135 stall cycles
     - 17.02, 44 stall cycles
   * - mixed, both paths
     - 21.25
     - 21.08

The estimator held each level slot until the rates left its cost stage, three cycles after the last read of the slot, and the column stage could not start while the DCT slot of the candidate before last was still being read. In 3fbbc9c a slot is freed at its job's last read, and a DCT slot whose job reads for at most one more cycle is offered to the column stage. An assertion checks that no level write meets a slot still being read. The workload figure fell from 18.98 to 18.50 cycles per candidate, still over 17.5. It is listed in signoff/pending.

Decision latency
----------------

The latency run sends isolated candidates and prints the worst delay from the last beat to the record: 44 cycles, exactly the limit. The DCT path delivers its last levels at cycle 40 instead of about 36, and the gate arrives at cycle 18, so the record has no margin left.

Mutants
-------

``--only mutants`` stopped before drawing any mutant: with no mutant on, the workload and latency runs failed on the RTL as Yosys reads it, at the winner field of the third residual beat. The cause was a Verilator misreading of the part-selects that Yosys emits for the tile buffer's indexed writes, not the drain clock gate. The run record Mutants gives the diagnosis and the fix.

Four-state run
--------------

``make fourstate`` runs tb/fourstate_tb.sv under Icarus 13 (``-gsupported-assertions``, which skips the concurrent assertions) and passes on 5ea6ccb::

   FOURSTATE PASS: 16 records, no control output unknown

Before that it reported 37 cycles after reset (cycles 4 to 40) as unknown, while printing ``in_ready 1 rec_valid 0 res_valid 0``. Icarus 13 gives 1 for ``$isunknown`` of a concatenation of known bits, so the bench now tests each output alone. A copy of the tile buffer without the reset of ``buffer_count``, built in the build folder, fails as it should (``FOURSTATE FAIL: 655 errors``, ``res_valid x`` from cycle 4). The run is not in CI.
