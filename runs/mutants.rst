Mutants
=======

``signoff run signoff/bergamot_rdo.toml --only mutants -j 3 --out build/signoff/mutants`` first runs every bench run with no mutant on, on the RTL as Yosys reads it (flattened, with the Liberty model of the clock gate). Only then does it draw the 30 mutants over all modules and the 20 in control logic.

Baseline on the Yosys-read RTL
------------------------------

On d23c083 the baseline failed two runs that pass on the hierarchical RTL::

   error run: with no mutant on, run test=workload of bergamot_rdo_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL at edge 682 (620847): residual beat 2 of CU 0 differs
     expected residuals=10,8,7,-1 parity=0000 winner=2 first=0 last=0
     got      residuals=10,8,7,-1 parity=0000 winner=0 first=0 last=0

The latency run failed the same way at edge 1836. The residuals were right and only the winner field was wrong, from the second word of the output queue on. The tile buffer's drain clock gate was the first suspect, since the output queue sits behind it and samples registers of the free-running clock.

The clock gate is not the cause. The Yosys netlist was written out with its names and the bench built on it with the flattened netlist and the Liberty clock-gate model, in a build folder of its own. Probes on both clocks showed that every drain register loads on the same edge as the free-running registers it samples. The queue data words (unpacked arrays, kept as memories) were written correctly. The queue's prediction field was not. It was a packed vector written with an indexed part-select (``queue_pred[2 * queue_write +: 2] <= read_pred``), and the winner register was written the same way. Yosys turns such a write into a shift by minus the index, and writes it out as a part-select with a negative signed base::

   assign _04598_ = - { \u_tile_buf.queue_write , 1'h0 };
   assign _04599_ = _21930_[$signed(_04598_) +: 4];

Verilator 5.046 reads this part-select as if its base were zero. A small case with a 2-bit vector and a base of -2 gives ``0001`` in Verilator where Icarus gives ``01xx``. The write mask was right, so entry 1 of the queue was written with 0 instead of its prediction, and so was every winner slot other than set 0, slot 0. These two writes were the only part-selects with a negative base in the whole Yosys output.

Fix
---

The tile buffer now keeps the winners and the queue predictions in unpacked arrays indexed by entry, like the queue data (5ea6ccb). The logic is the same. The synthesized netlist is built from cells and never had the negative part-select. The gatesim check on the synthesized netlist of b710ff2, whose tile buffer is that of d23c083, passed all ten runs other than the workload from all four starts. So did the synthesized netlist of 5ea6ccb (``make synth``, then ``--only gatesim`` from the local copy of the design description described below). The final netlist was not there, so that half of gatesim did not run. The gated-clock registers in rdo_config, rdo_rate_est and rdo_dct_path also sample free-running registers, and they simulate correctly in both forms.

.. list-table::
   :header-rows: 1

   * - Baseline run (Yosys-read RTL)
     - d23c083
     - 5ea6ccb
   * - latency
     - fails, winner of beat 2
     - passes
   * - workload
     - fails, winner of beat 2
     - fails on throughput only (18.500 cycles per 64 samples)
   * - the other nine runs
     - pass
     - pass

The mutants check still stops at its baseline on 5ea6ccb, because the workload run fails on throughput. That miss stays listed in signoff/pending until the throughput fix lands.

Draw without the workload run
-----------------------------

To see the draw before then, mutants ran once from a local copy of the design description that leaves out the workload run. The design, the bench and the draw were not changed, and the copy is not in the repository. Without that run a kill can only be missed, so these figures are a lower bound for the full bench.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 28 of 30 (93.3%), 1 more proved equivalent and replaced
     - 26
   * - control logic
     - 18 of 20 (90%)
     - 14

No port-level test can catch the four survivors:

- 9: the clock of configuration word 19 inverted at its clock gate. The word then loads half a cycle early. Configuration is applied only with the pipeline empty, so nothing reads the word in that half cycle.
- 29: ``ts_gated_seq_high[1]`` stuck at 0 in rdo_rate_est. It is read only when a TS slot's gate comes before its last level write. The gate and the level writes come from fixed-latency pipelines fed by the same beats, so that never happens. Coverage shows the same arm as never taken (rdo_rate_est.sv, lines 193 to 195).
- 92: ``!dist_add[1]`` inverted in rdo_decide. It matters only when a DCT distortion arrives after the rate of its candidate. Probes on every run showed that the DCT distortion comes at the latest in the same cycle as the DCT rate (a merge), with a single DCT-live 4x4 TB. The TS path has six such adds in the gates run, and it is not this mutant.
- 94: ``column_size`` inverted in rdo_dct_path. The inverted output also feeds the register's hold path, so the stored value flips every cycle and is right again in the first cycle of every column. That is the only cycle that reads it. The mutant is equivalent, but the proof did not finish within the time allowed.

Not run: the full draw with the workload run, and the column (its configuration has no mutants check).

Full draw after the throughput fix
----------------------------------

With three TS level slots in the estimator the workload run passes, and ``signoff run signoff/bergamot_rdo.toml --only coverage,mutants -j 3`` ran the whole bench (e7ebef3, 918 s for mutants):

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 29 of 30 (96.7%), 1 more proved equivalent and replaced
     - 26
   * - control logic
     - 19 of 20 (95%), 1 more proved equivalent and replaced
     - 14

Two mutants survive:

- 9 (all modules): the clock of configuration word 19 inverted at its clock gate, as above. The word loads half a cycle early while no candidate is in flight, which no output shows.
- 102 (control logic): the reset of ``ts_filled`` in rdo_rate_est lost. From the bench's start state the flags happen to come up clear, and after a reset in mid-traffic every slot is refilled before it is read. No run starts with a filled flag set and no candidate to clear it. A run that reaches that state from the ports was not found; it stays listed here.

On 1f904ec, with the register copies and the one-hot DCT column select, ``--only lock,design,bench,coverage,mutants -j 10`` gave the same figures: 29 of 30 and 19 of 20 caught, with the same two survivors (now numbered 10 and 104), in 377 s.

On fc9a669, with the lane registers and per-lane scale copies of the DCT product stage, ``--only lock,design,mutants -j 6`` (274 s) gave 29 of 30 caught overall (one more proved equivalent) and 19 of 20 in control logic (one more proved equivalent), with the same two survivors, now numbered 9 and 104. The bench passes 14 of 14 items with the same figures (16.204 cycles per 64 samples, decision latency 43), and coverage passes.
