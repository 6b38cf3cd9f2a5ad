Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, each looking for one kind of failure: ordinary operation, limits and mode changes, and budgets. A second reading of the plan later added S1 to S4. Every finding below was accepted, and the specification carries its fix. The last column names the test or run that shows the fix holds. Bench runs are the plusargs entries of ``bergamot_rdo_tb`` (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 28 23

   * - #
     - Failing case
     - Sev.
     - Fix
     - Test or run
   * - R1
     - The gate works per TB but the decision was per candidate. A 4x4 candidate with TB 0 gated TS only and TB 3 gated DCT only compares TS and DCT costs over different samples, so the mode and the CU winner are wrong.
     - high
     - TS or DCT is chosen per TB among its live paths, one mode flag per TB in the record, the candidate cost is the sum of the TB choices and the winner is taken over the four regions.
     - ``gates``: 4x4 candidates with every gate combination over the four TBs, against the model
   * - R2
     - The tables' clock gate opens only on configuration writes, so the synchronous reset never reaches them, and a candidate right after reset reads power-up contents. A drain-side gate can hold a stale ``res_valid`` the same way.
     - high
     - Every clock gate is enabled while the internal reset is asserted. Control registers and tables have reset values. Port valid flags sit on the free-running clock.
     - ``reset_misc``: a random start state, then reset and a CU with no configuration; reset during a configuration load; four-state Icarus run with no control output unknown after reset
   * - R3
     - A configuration beat inside a candidate either hangs the link or changes scales under a candidate in flight. A packet between candidates of one CU compares its predictions under two lambdas.
     - high
     - Packets are legal only at a CU boundary and wait until no candidate is in flight. Elsewhere a configuration beat is taken, dropped and flagged in the next record.
     - ``config``: configuration beats at every position
   * - R4
     - The column has no registers, so port delays counted from its ``clk`` port put the copies' whole insertion delay on its outputs, and ``u_plane2``'s south outputs fail with no logic in the path.
     - high
     - The column's port delays count from the copies' mean register arrival, stated as the source latency of a virtual clock with its reason; in the flow, which loads two corners at once, from a copy's clk pin plus each corner's insertion once the tree is built.
     - signoff run of ``rdo_column`` in both modes, flat timing of the column in sta
   * - R5
     - Choosing ``LANES`` by cell count alone can pick 4 lanes (18.4 cycles per candidate at a 15% both-path share) or 7 to 8 lanes (a four-deep lane chain not timed). At 7 lanes a per-cycle grant gives 20 cycles where the requirement says 19.
     - high
     - ``LANES`` is the value nearest 50,000 cells among those that meet 17.5 with margin and close the loop, never 7. The loop is synthesized again at the chosen count.
     - synthesis cell count per lane count; ``workload`` figure ``cycles_per_64_samples``; synthesis of ``rdo_rate_est`` at the chosen count
   * - R6
     - A reset of the block alone in mid-candidate, with the upstream still sending, leaves the input counting beats from the wrong place, so every later candidate straddles two real ones.
     - medium
     - The tag carries beat index, prediction and region. After reset the input drops data beats until the first beat of a CU, and flags a beat whose position does not follow.
     - ``reset_position``: reset in mid-candidate with the upstream resuming where it stopped
   * - R7
     - Liberty views written from an SDC with ``set_driving_cell`` on ``clk`` put about 25 ps into every arc, against the 5 ps target, and hide hold at the column.
     - medium
     - Views are written one corner per session from an SDC without ``set_driving_cell`` on the clock.
     - own script comparing the views with the block's STA; flat hold across the pass-through
   * - R8
     - An IR split of 1.0% and 1.0% leaves the column less than the thin M8 and M9 need with bumps 50 um apart, while the block drops about 0.2%.
     - medium
     - 0.5% in the block and 1.5% in the column, with each bump modeled as feed points across its pad.
     - signoff ``ir`` at both levels
   * - R9
     - Sized on the netlist before scan, the outline puts the placed design near 55%, because scan flops are larger.
     - low
     - The outline is sized on the netlist with scan flops swapped in, as first placed.
     - own floorplan check in CI reporting utilization at placement
   * - R10
     - With one synchronized reset for every register, ``in_ready`` clears one edge after the others start their reset, so a beat offered in that cycle is taken and cleared by the same edge and lost.
     - high
     - ``in_ready`` resets from one synchronizer stage earlier than the rest.
     - ``reset_position``: reset asserted at 44 cycle positions around a candidate, each beat checked against the model
   * - S1
     - After reset the input drops beats until the first beat of a CU. Read literally, that also drops the first configuration load, so the first tile is coded with the reset values.
     - medium
     - Hunting drops only data beats. A configuration packet is applied from its marked start beat, and the rest of a packet cut by the reset is dropped and flagged.
     - ``config``: first load offered from the first cycle after reset, packet cut by a reset with the upstream going on
   * - S2
     - ``in_ready`` was reset from the first synchronizer stage, which can go metastable. It can then rise while the other registers still see reset, and the first beat of a CU is lost.
     - high
     - A third synchronizer stage. ``in_ready`` resets from stage 2, everything else from stage 3, and stage 1 drives only stage 2.
     - ``reset_misc`` and ``reset_position``: a beat offered through the whole reset is taken at edge r + 3 and processed; crossings check of the synchronizer
   * - S3
     - A set drains only after its second CU. With one CU and then no more input, all records appear but none of the winner's residuals do, and a core that waits for them hangs.
     - medium
     - Tag bit 94 marks the last CU of a sequence. It closes a half-filled set, which then drains its one CU, and the next CU starts the other set.
     - ``config``: the tile start after a last CU; ``backpressure`` and ``random``: sequences closed by the last-CU bit
   * - S4
     - Nothing tells the block whether a BDPCM candidate is horizontal or vertical, so differencing in a fixed direction gives far too high a rate for the other one.
     - medium
     - Tag bit 93 carries the BDPCM direction, and the TS path and the model difference along it.
     - ``extremes``: BDPCM with levels of +-2047 alternating along each direction; ``workload``: BDPCM candidates in both directions
