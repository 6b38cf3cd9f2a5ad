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

Third TS level buffer
~~~~~~~~~~~~~~~~~~~~~

The workload run was instrumented in a scratch copy of the bench (build folder only) to count, per cycle, why the first beat of a candidate was not admitted. On d23c083 the run took 37,889 cycles, of which 5,003 were admission stalls, every one of them on the TS level slot and none on the transpose buffer, the in-flight limit or the tile buffer. The estimator was busy 25,894 cycles (12.6 per candidate), so it had room. Per-candidate traces showed the cause: the TS job of candidate s is ready at about cycle 19, the DCT job of candidate s - 1 arrives at about cycle 25, takes the grant as the older job for 11 cycles, and the TS job ends at about cycle 41. Candidate s + 2 needs that slot at cycle 32, so it waited about 10 cycles after every DCT candidate followed by a TS candidate.

Three fixes were tried in scratch copies of the RTL on the same run:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cycles per 64 samples
     - Stall cycles
   * - d23c083, two TS slots, oldest first
     - 18.500
     - 5,003
   * - TS of candidate s before DCT of s - 1 (deadline order)
     - 17.300
     - 2,546
   * - four TS slots
     - 16.137
     - 160
   * - three TS slots (emulated by admission on two free slots of four)
     - 16.146
     - 181

The deadline order only moves the wait to the transpose buffer, because the delayed DCT job holds the column stage of candidate s + 1. A third TS slot removes the wait and keeps the grant rule, so the design took that (4096911). The candidates take the three slots in turn, and a slot is next needed by the candidate three places later. TS jobs are now taken from registers a cycle after gate and last write, which keeps the slot selects out of the estimator loop. The buffer grows by 256 flops. The outline of 232.9 x 155.3 um was sized without them and has to be checked again at the next synthesis.

Two further commits shorten paths and latency. The first carry-save step of the rate sums moved into the cost stage (5ff450a). A DCT job now starts with the 16th level write of its slot instead of a cycle later on ``dct_done_valid``, which an assertion holds to the same cycle and sequence number (f8b8829).

To leave margin for a DCT path that delivers its levels later, every DCT output was delayed by two cycles in a scratch copy of the top on a750eab, with the statistics fault below repaired in the same copy. The workload run then gave 16.280 cycles and the latency run 45 cycles, one over the limit. With one cycle of delay the latency is 44.

The estimator loop and its neighbors were checked by ``scripts/estimator_timing.sh``: Yosys with ``read_slang``, ``synth -flatten`` and ABC with the flow's speed script at 909 ps on the ASAP7 LVT libraries at SS (NLDM), then OpenSTA with a 909 ps clock and 27 ps of uncertainty. The script prints the worst endpoints. The loop row below is the worst path into the read registers of the same netlists. The worst path stays in the rate-sum stage and is above the 650 ps that placement leaves room for in the last estimate, so it remains open. The estimate has no wires, and ABC moved single paths by up to about 75 ps between runs of small unrelated changes, so the table also gives the range over the last three estimates (5ff450a, f8b8829, a750eab).

.. list-table::
   :header-rows: 1

   * - Figure
     - d23c083
     - a750eab
   * - ``cycles_per_64_samples``, workload run
     - 18.500
     - 16.216
   * - Admission stall cycles, instrumented workload run
     - 5,003
     - 324
   * - ``decision_latency_cycles``, latency run
     - 44
     - 43
   * - Worst register-to-register path of ``rdo_rate_est`` (rate sums)
     - 765 ps
     - 680 ps (605 to 680)
   * - Estimator loop, grant to read registers
     - 537 ps
     - 641 ps (568 to 648)
   * - Area of ``rdo_rate_est``
     - 2,364 um2
     - 2,561 um2

The bench figures come from ``signoff run signoff/bergamot_rdo.toml --only lock,design,bench`` on each commit. The workload row in signoff/pending no longer fails and can go.

Distinct values across a gap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the input no longer stalled, gaps in ``in_valid`` reach the inside of more candidates, and ``reset_misc`` fails from 4096911 on::

   fail run/test=reset_misc: BENCH FAIL at edge 900 (819009): record of candidate 42 (CU 2) differs
     expected ... size8=1 ... both=0
     got      ... size8=1 ... both=1
       TB0 G=7240 E=22 V=4 live TS=1 DCT=0

The statistics count distinct values of an 8x8 TB by comparing each beat with the beat before it, whose new values are not yet stored, and they start beat 1 from an empty count. After a gap between two beats of an 8x8 candidate the previous beat is already stored, so its values count twice and ``V`` comes out too high. The same fault shows on d23c083 with ``+test=random +seed=14``, which no bench run uses. In a scratch copy, taking the previous-beat comparison and the empty start of beat 1 only when beat 1 follows beat 0 in the next cycle made every run pass. The fix belongs in ``rdo_stats``, which is being reworked elsewhere, so it is not made here and ``reset_misc`` stays a listed miss.

Decision latency
----------------

The latency run sends isolated candidates and prints the worst delay from the last beat to the record: 44 cycles on d23c083, exactly the limit, and 43 on f8b8829 and a750eab, where the DCT job starts with its last level write. The DCT path delivers its last levels at cycle 40 instead of about 36, and the gate arrives at cycle 18, so the record has one cycle of margin.

Mutants
-------

``--only mutants`` stopped before drawing any mutant: with no mutant on, the workload and latency runs failed on the RTL as Yosys reads it, at the winner field of the third residual beat. The cause was a Verilator misreading of the part-selects that Yosys emits for the tile buffer's indexed writes, not the drain clock gate. The run record Mutants gives the diagnosis and the fix.

Four-state run
--------------

``make fourstate`` runs tb/fourstate_tb.sv under Icarus 13 (``-gsupported-assertions``, which skips the concurrent assertions) and passes on 5ea6ccb::

   FOURSTATE PASS: 16 records, no control output unknown

Before that it reported 37 cycles after reset (cycles 4 to 40) as unknown, while printing ``in_ready 1 rec_valid 0 res_valid 0``. Icarus 13 gives 1 for ``$isunknown`` of a concatenation of known bits, so the bench now tests each output alone. A copy of the tile buffer without the reset of ``buffer_count``, built in the build folder, fails as it should (``FOURSTATE FAIL: 655 errors``, ``res_valid x`` from cycle 4). The run is not in CI.
