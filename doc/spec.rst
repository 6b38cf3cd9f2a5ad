Bergamot-RDO specification
==========================

Bergamot-RDO decides, for every 64-sample candidate of a screen-content VVC encoder, whether transform skip (TS) or the DCT codes each transform block of the residual at the lower rate-distortion cost, and which of a coding unit's four predictions wins. It keeps every candidate's residuals in a tile buffer until the CU's winner is known, and then streams the winner east. The block runs at 1.1 GHz (909 ps) on ASAP7 as a hard macro of about 126,000 cells and four SRAMs (planned at 50,000, corrected after the first synthesis, see Sizing). A core stacks three copies, one per color plane, in an abutted column, and a 264-bit bus of the core crosses every copy from north to south.

The ports, beat formats, registers, record and ordering rules are in doc/interface.rst. This document gives the arithmetic that the reference model and the RTL share, the units and pipeline, the memories, clocking and reset, the floorplan and the budgets.

Sizing
------

The clock follows from the plane rate. A 4K120 4:4:4 plane is 995 Msamples/s, and four prediction candidates make 3.98 Gsamples/s. At four samples per cycle that is 995 MHz, so 1.1 GHz leaves about 10% for tile turnarounds and configuration drains.

A candidate is 16 beats, so 16 cycles is the floor. The estimator takes ``LANES`` levels per cycle from one path, so a candidate costs ``ceil(TS levels / LANES) + ceil(DCT levels / LANES)`` estimator cycles and holds the input for at most the larger of that and 16. At six lanes one path takes 11 cycles (hidden under 16) and both take 22. With a share ``s`` of both-path candidates the average is ``16 + 6s`` cycles, so 17.5 holds while ``s`` is at most 25%. At five lanes the bound is 15% and at four 9%. Seven lanes are excluded: a per-cycle grant that never mixes paths gives ``2 * ceil(64/7) = 20`` cycles where the requirement allows ``ceil(128/7) = 19``.

The workload has about 15% both-path candidates (the mixed regions of the three non-BDPCM predictions), which gives about 16.9 cycles at six lanes before turnarounds.

Cell count and lane count
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the whole block (ORFS, Yosys and ABC at the slow corner, LVT only, before the scan swap; runs count_lanes4 to count_lanes8 of ``make lanes-count`` on the RTL of commit 3fbbc9c) gave these counts:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Both-path share allowed at 17.5
   * - 4
     - 123,549
     - 9%
   * - 5
     - 125,948
     - 15%
   * - 6
     - 126,442
     - 25%
   * - 8
     - 130,841
     - any (16 cycles, but a four-deep lane chain)

The counts barely move with ``LANES``, because the transforms, quantizers and squarers of both paths at four samples per cycle dominate (in the first synthesis the DCT path had about 49,000 cells, the estimator 27,000 and the TS path 21,000). Four and five lanes do not meet 17.5 with margin at the workload's 15% both-path share, so ``LANES`` is 6, the count nearest 50,000 among the rest. The planned size of 50,000 cells is corrected to about 126,000. Nothing is padded or cut to reach a size.

Arithmetic
----------

All arithmetic is on integers. Every rounding adds half and then shifts right arithmetically: ``round(v, s) = (v + 2^(s-1)) >> s`` for ``s > 0``, and ``v`` for ``s = 0``. Nothing is truncated. The only clips are the ones stated below.

Quantization
~~~~~~~~~~~~

For a value ``v`` (a residual on the TS path, a coefficient on the DCT path) and a register set ``(qscale, qshift, dscale, dshift)``:

- level ``l = sign(v) * min(2047, round(|v| * qscale, qshift))``;
- reconstruction ``v' = sign(l) * round(|l| * dscale, dshift)``;
- error ``e = v - v'``.

TS uses ``QUANT_TS``. The DCT path uses ``QUANT_DCT4`` for 4x4 TBs and ``QUANT_DCT8`` for 8x8 TBs.

Transform-skip path
~~~~~~~~~~~~~~~~~~~

Every residual is quantized directly. For a BDPCM candidate (prediction 3) the value coded is the level difference along the candidate's direction, inside the TB:

- horizontal: ``d(x, y) = l(x, y) - l(x - 1, y)``;
- vertical: ``d(x, y) = l(x, y) - l(x, y - 1)``;

where a level outside the TB counts as 0. Levels lie in [-2047, 2047], so differences lie in [-4094, 4094] and need 13 bits. The reconstruction recovers each level as the running sum of the differences along the direction, which equals the level exactly. Both the difference and the running sum are kept at full width. This is the lossless form of input differencing, where a difference of ``b``-bit samples needs ``b + 1`` bits and the recursive sum that undoes it cancels only if it is exact (Decorrelating Transforms for Low-Power Digital Filters, Sections II-A and II-D).

The TS distortion of a TB is ``D_TS = sum min(|e|, 4095)^2`` over its samples, with ``e`` from the recovered level.

DCT path
~~~~~~~~

The DCT is the VVC integer DCT-II. The 4-point matrix has rows ``[64 64 64 64]``, ``[83 36 -36 -83]``, ``[64 -64 -64 64]``, ``[36 -83 83 -36]``. The 8-point matrix has rows

::

   64  64  64  64  64  64  64  64
   89  75  50  18 -18 -50 -75 -89
   83  36 -36 -83 -83 -36  36  83
   75 -18 -89 -50  50  89  18 -75
   64 -64 -64  64  64 -64 -64  64
   50 -89  18  75 -75 -18  89 -50
   36 -83  83 -36 -36  83 -83  36
   18 -50  75 -89  89 -75  50 -18

The rows are transformed first: ``Y(k, y) = round(sum_x C(k, x) * r(x, y), s1)`` with ``s1 = 3`` for 4-point and ``s1 = 5`` for 8-point. Then the columns: ``X(k, m) = round(sum_y C(m, y) * Y(k, y), 8)``. ``X(k, m)`` is the coefficient of horizontal frequency ``k`` and vertical frequency ``m``, stored at position ``(x, y) = (k, m)``.

Row results fit 16 bits with these shifts. No row of the 8-point matrix has an absolute sum above 512 (rows 0 and 4; the others 464 and 476). Over residuals in -1024 to 1023, 8-point row results lie in -16384 to 16376, 4-point row results in -32768 to 32752, and the coefficients of both sizes in -32768 to 32752 (all residuals at -1024 give -32768). The 2-D gain against an orthonormal transform is 8 for 4x4 and 4 for 8x8, so the reset quant scales give the same step (4) in the residual domain on both paths.

The DCT distortion of a TB is ``D_DCT = round(sum min(|e|, 16383)^2, k)`` with ``k = 6`` for 4x4 and ``k = 4`` for 8x8, which undoes the energy gain.

Statistics and gate
~~~~~~~~~~~~~~~~~~~

The statistics use the source samples ``s`` of each TB:

- gradient sum ``G``: the sum of ``|s(x, y) - s(x - 1, y)|`` and ``|s(x, y) - s(x, y - 1)|`` over all neighbor pairs inside the TB (24 pairs for 4x4, 112 for 8x8);
- sharp-edge count ``E``: the number of those pairs whose difference exceeds ``T_step``;
- distinct-value count ``V``: the number of distinct sample values in the TB, saturating at 8.

The gate decides which paths are live for each TB:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Condition, first match
     - TS
     - DCT
   * - Prediction 3 (BDPCM)
     - live
     - off
   * - ``V <= T_distinct`` (palette-like)
     - live
     - off
   * - ``E < T_edges`` and ``G <= T_grad`` (smooth)
     - off
     - live
   * - otherwise (mixed)
     - live
     - live

``T_grad`` is ``T_grad4`` for 4x4 TBs and ``T_grad8`` for 8x8 TBs.

Rate
~~~~

The rate of a TB on a live path ``p`` is ``R = sum T(p, ctx, bin)`` over its 16 or 64 positions, with:

- the coded value ``v``: the TS level, the BDPCM difference, or the DCT level;
- ``bin = min(|v|, 15)``;
- ``ctx = min(7, min(|a|, 4) + min(|b|, 4))``, where ``a`` and ``b`` are the coded values of two neighbors inside the TB (0 outside it): left and above for TS, right and below for the DCT.

TS scans each TB along anti-diagonals ``x + y = 0, 1, ...``, and the DCT scans them in reverse, from the last diagonal to the DC. Each context reads only neighbors on the previous diagonal of its own scan. The rate is a sum, so it does not depend on the scan order or on ``LANES``.

Cost and decision
~~~~~~~~~~~~~~~~~

For each TB and each live path, ``cost = D + round(lambda * R, 4)``. A TB takes the DCT when only the DCT is live, or when both are live and the DCT cost is strictly lower. Otherwise it takes TS. The candidate cost is the sum of the chosen TB costs and fits 31 bits: a TB's distortion is below ``2^30`` and its rate term below ``2^26``, and a 4x4 TB's distortion is below ``2^28``.

The winner of a CU is the prediction with the lowest sum of its four candidates' costs, with ties to the lower index.

Units
-----

One module per file under rtl/, in the order the data flows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``rdo_input``
     - Skid buffer on the input link, framing and hunt, candidate sequence numbers, admission, configuration packets
   * - ``rdo_config``
     - Configuration registers and bit-cost tables with their reset values
   * - ``rdo_stats``
     - Gradient sum, sharp-edge count and distinct-value count per TB, and the gate
   * - ``rdo_ts_path``
     - TS quantization, BDPCM differencing and running sum, TS distortion per TB, TS level buffer
   * - ``rdo_dct_path``
     - Row transform, transpose buffer, column transform, quantization, DCT distortion per TB, DCT level buffer
   * - ``rdo_rate_est``
     - The shared estimator: per-cycle grant, per-path context state, ``LANES`` lanes, table reads, rate sums per TB
   * - ``rdo_decide``
     - Costs, TS or DCT per TB, record, per-CU winner
   * - ``rdo_tile_buf``
     - Two sets, fill from the input side, drain of the winner to the residual link, parity
   * - ``rdo_passthru``
     - The 264-bit pass-through register
   * - ``rdo_sram_256x64``, ``rdo_sram_256x32``
     - Wrappers of ``fakeram_256x64`` and ``fakeram7_256x32``
   * - ``rdo_clock_gate``
     - Wrapper of the ASAP7 integrated clock gate (enable, test enable from ``scan_en``)
   * - ``rdo_reset_sync``
     - Three-stage reset synchronizer
   * - ``rdo_register_copy``
     - A register that has equal copies elsewhere in its unit. Synthesis merges equal registers of one module, so a select that is copied to cut its fanout is kept apart this way.
   * - ``bergamot_rdo``
     - Block top
   * - ``rdo_column``
     - Column top, three copies ``u_plane0`` (north) to ``u_plane2`` (south)

Pipeline
--------

Cycle numbers count from a candidate's first beat, which is cycle 0. Beat 15 is taken at cycle 15.

- Cycles 0 to 15. Beats are taken at one per cycle. The statistics accumulate, TS quantization and the TS distortion run on every beat, and the row transform runs on every completed row (beats ``2y`` and ``2y + 1``). Both paths start speculatively, so no sample waits for the gate. The tile buffer writes one word per two beats.
- Cycle 18. The gate of each TB is known, in the cycle in which row 7 lands in the transpose buffer. A path that is off for every TB of the candidate stops its column transform, quantization and distortion by clock gates, and the estimator skips every TB whose path is off.
- Cycles 18 to 52. The estimator takes ``LANES`` levels per cycle from the granted path. TS levels are ready from cycle 18. The column transform reads one column every two cycles from cycle 18, straight into its butterfly, and writes four levels per cycle from cycle 23. The last levels are written in cycle 38, and in the same cycle the DCT job is handed to the estimator, which then takes the DCT levels in reverse diagonal order. When both paths have levels ready, the older candidate wins the grant, and within one candidate TS goes first.
- Cycles 39 to 49. The DCT distortion is formed from the written levels in 11 stages (dequantization in three, reconstruction, error, squares in two, pair sums in two, group total, TB sums) and reaches the decision in cycle 49, ahead of the DCT rate terms. Because it is off the latency path, the dequantization and square products are each split over two stages.
- Cycle 55. The decision adds the last rate term to its TB costs, picks each TB's path and sends the record. For an isolated both-path 8x8 candidate the bench measures 43 cycles from the last beat to the record, within the limit of 44.

Admission. The first beat of a candidate is taken only when its TS level buffer and its half of the transpose buffer are free, and, for the first candidate of a CU, when its tile-buffer set is open. A candidate then never stalls inside its 16 beats. The column transform waits for a free DCT level buffer, which holds the transpose half and so, in turn, the admission of the candidate after next. Records leave in candidate order.

The TS path has three level buffers, which the candidates take in turn, and the DCT path has two. A candidate's TS levels are ready at about cycle 19, but the DCT levels of the candidate before it arrive at about cycle 25 and, being older, take the estimator for 11 cycles, so the TS job can end as late as cycle 41. With two TS buffers the candidate after next, due at cycle 32, waited for that buffer. With three, a buffer is next needed by the candidate three places later, due at cycle 48. A TS job whose gate and levels are in while the estimator already queues two TS jobs stays in its buffer until one of them starts.

The estimator loop (grant, select of the granted path's context state, lanes, write-back of the state and of the rate sums) closes in one cycle. Within one cycle the lanes depend on each other only across a diagonal boundary, which is at most three deep up to six lanes and four deep at eight.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Memory
     - Size
     - Use
   * - Tile set 0 and 1, low
     - 2 x 256x64
     - ``fakeram_256x64`` (16.72 x 42 um): bits 7:0 of eight residuals
   * - Tile set 0 and 1, high
     - 2 x 256x32
     - ``fakeram7_256x32`` (8.36 x 42 um): bits 10:8 and the parity bit of eight residuals
   * - Transpose buffer
     - 2 x 64 x 16 bits
     - Flops: row results of one candidate while the previous one is read by columns
   * - Level buffers
     - TS 3 and DCT 2 candidates x 64 x 4 bits
     - Flops: ``min(|v|, 15)`` of each coded value, all the estimator needs
   * - Bit-cost tables
     - 2 x 8 x 16 x 8 bits
     - Flops of the configuration unit, written by configuration packets; the placer puts them around the estimator's fence, most of them on its west side

A tile-buffer word is one row of a candidate, eight residuals with their parity bits (96 bits). Residual ``i`` has bits 7:0 in the low word at ``[8i+7:8i]`` and ``{parity, bits 10:8}`` in the high word at ``[4i+3:4i]``. The address is ``{CU in set, prediction, region, row}`` (1 + 2 + 2 + 3 bits). A set fills in 512 to 704 cycles and drains in 128 beats of four residuals.

The SRAMs are single-ported and a set is only ever filled or drained, so no read meets a write. The kit's SRAM model ORs a write into the old word, so the benches use the wrappers' own behavioral model of the macro.

Clocks, reset and test
----------------------

One clock, ``clk``, in two modes. Mode ``func`` runs it at 909 ps with ``scan_en`` low. Mode ``shift`` runs it at 10 ns with ``scan_en`` high.

``rst_n`` is sampled by three flops in ``rdo_reset_sync``. The second stage resets the ``in_ready`` flop and the third stage resets everything else, so ``in_ready`` can rise only once the logic behind it has left reset, and the first stage, which can go metastable, drives nothing but the second. Every register with a reset is reset synchronously. The exact edges and the minimum pulse of three clock periods are in doc/interface.rst. Data registers that are always written before they are read (the transpose buffer, the level buffers, the pass-through) have no reset.

Clock gates (``rdo_clock_gate``) sit on the units that idle: the column transform and its quantization, each path's distortion accumulators, the estimator lanes' state, the bit-cost tables (configuration writes only), the transpose buffer and the tile buffer's drain side. Every gate is enabled while the internal reset is asserted, so the reset reaches the registers behind it. The port valid flags sit on the free-running clock. The gates' test enable is ``scan_en``.

The clock tree is planned from the data flow. The clock enters on the west edge, and the tree reaches 41 gates and about 6,300 ungated registers. Before the tree is built (flow/bergamot_rdo/pre_cts.tcl), every gate is split by location into clones of at most 96 registers within 40 um. Each gate and clone then drives its registers through one level of gated leaf buffers (BUFx16f, each with at most 24 registers within 40 um), sits at the center of its leaves, and takes the SLVT gate cell sized by its leaf count (ICGx2 to ICGx5). The tree builder is given only the net of a root buffer, so it sees each gate as one sink. It builds the tree in SLVT buffers (BUFx16f to BUFx4), with leaves of at most 30 registers within 40 um. Its clock wire is estimated at 29.4 ohm/um and 0.172 fF/um, the values of the layers that the routed clock uses: clock nets are routed from M5 up, but leaf nets reach their register pins from below, so much of the leaf wire lies on M2 to M4. The SRAM clock pins are taken off the net before the tree, because the tree builder would give them a macro tree of their own. After the tree (flow/bergamot_rdo/post_cts.tcl) each SRAM clock pin gets a leaf buffer of its own: a copy of the register leaf buffer nearest to its pin, fed from the same branch and placed 0.85 of the way toward the pin, so that the SRAM is clocked as the registers of a leaf are and its wire carries no other sink. A buffer beside the ``clk`` pin drives the root buffer, which the tree builder moves to the center of the tree. Trunk nets, those that drive only clock buffers and gates, are routed on M5 to M7 with double spacing and the default width. A gate that drives register pins without a buffer takes its x4 cell. Each gate whose registers arrive more than half a buffer ahead of the median ungated register gets a delay buffer (BUFx4) on its clock input, one a round, for up to eight rounds. The targets are 350 ps of insertion and 80 ps of skew at SS, measured by the project's own script (make clock-tree) over every register and SRAM clock pin. After the tree the constraints are read again, since the port budgets count from the mean register arrival.

Every flop is a scan flop, in eight chains of about equal length, ordered by placement. The ASAP7 scan flop has only an inverted output and no asynchronous reset, so the swap and the stitching are the flow's own odb scripts and chains may invert. The synchronizer's first stage is directly followed by its second stage in its chain, and never ends a chain.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as tall, sized for 52% utilization of standard cells and SRAMs over the core, on the netlist with its flops already swapped to scan flops, as it is first placed. For the synthesis of e7ebef3 at six lanes (17,229 um2 of cells with 14,872 scan flops swapped in, and 2,107 um2 of SRAM) the flow's outline calculator gives a core of 236.1 x 157.4 um at 52.0%, in a die of 238.3 x 159.6 um. The first synthesis at six lanes gave 232.9 x 155.3 um.

RTL freeze is declared at commit ffcd367. The outline is fixed there by the same rule, from the synthesis of ffcd367 (129,042 cells, 18,332 um2 in synthesis): a core of 237.330 x 158.220 um at 52.01%, in a die of **239.490 x 160.380 um** (four rows of margin on every side). The flow reads the frozen outline from flow/bergamot_rdo/outline.mk; ``make outline-check`` applies the rule again to the current netlist. Later RTL changes need a reason from a report, a review or a failing test. Changes since: fc9a669, the DCT product stage (lane registers load the selected group, one copy of the quantization scale per lane), because sign-off on the ECO database of the second pass read -44.8 ps of setup at SS on the product-third registers behind the lane select; latency and throughput are unchanged.

- Data flows west to east. Input and statistics sit along the west edge. The configuration unit, which holds the bit-cost tables, is not fenced; the placer puts it around the estimator's fence, most of it on the fence's west side. The TS path and the DCT path are not fenced either. The placer puts the DCT path, the largest unit, with its transpose buffer, across the west half north and south of the estimator, and the TS path south-east of the center, beside the decision unit.
- The estimator takes the center, in an exclusive fence, with nothing else placed there.
- The decision unit lies east of the center. The four SRAMs fill the east third, set 0 in the north-east and set 1 in the south-east corner, flush with the edges, with pins facing west toward the tile-buffer control.
- The residual link and the records leave between the two sets, on M4 and M6.
- The pass-through crosses over the SRAM column on M5 and M7, which the SRAMs leave free. Its registers sit in the gap between the two sets, so both halves of the bus are about 50 um long and the bus stays out of the center.
- Every north pin has a south twin on the same layer at the same x, on the track grid and clear of power straps.

The column stacks three copies with no gap, all R0, so twin pins touch. Port buffers and the column's clock and reset distribution sit in narrow strips outside the stack.

Power
-----

The block's grid uses M1 and M2 rails, M5 and M6 straps and M7 straps, which are its supply pins. Signals stay on M1 to M7. The SRAMs' M4 supply pins are crossed by M5 straps. The column brings the chip grid on M8 and M9 over the copies and joins it to their M7 pins.

The 2% static drop per rail is shared out as 0.5% inside the block and 1.5% in the column's grid, because the thin M8 and M9 carry most of it. For IR analysis the SRAMs count 3.0 mW (256x64) and 2.0 mW (256x32); these are estimates.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Target
     - Measured by
   * - Setup at SS, 5% OCV, 27 ps uncertainty
     - 909 ps
     - signoff
   * - Hold at SS and FF, 8 ps uncertainty
     - 0 ps slack
     - signoff
   * - West inputs and outputs
     - 455 ps
     - signoff
   * - East input (res_ready)
     - 455 ps
     - signoff
   * - East outputs
     - 410 ps
     - signoff
   * - North inputs, south outputs
     - 455 ps each
     - signoff
   * - Clock insertion delay, skew at SS
     - 350 ps, 80 ps
     - own script
   * - SLVT share of cells
     - at most 32%
     - own script
   * - Static IR drop
     - 0.5% block, 1.5% column
     - signoff
   * - Sustained cycles per 64 samples
     - at most 17.5
     - bench figure ``cycles_per_64_samples``
   * - Decision latency, uncontended
     - at most 44 cycles
     - bench figure ``decision_latency_cycles``
   * - Pass-through latency
     - exactly 1 cycle per copy
     - bench assertion

Port budgets count from the mean clock arrival at the registers, so an abutting copy takes the other half of the cycle. The column has no registers of its own. Its port delays count from the copies' mean register arrival, which its SDC states as the source latency of a virtual clock. Sign-off loads one corner a session and takes that corner's arrival. The flow loads the slow and the fast corner together, so once its tree is built it counts the port delays from a copy's clk pin instead, which each corner times with its own delays, plus the copies' insertion at the slow corner for the latest times and at the fast corner for the earliest. The copies' Liberty views are calibrated to the block's own STA, derates included, and a top derates their clock-to-output arcs as it does every cell.
