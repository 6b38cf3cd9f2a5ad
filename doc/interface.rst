Bergamot-RDO interface
======================

Bergamot-RDO takes residual beats and in-band configuration on one valid/ready link from the west, sends one decision record per candidate east, and streams the residuals of each coding unit's winning prediction east on a second valid/ready link. A 264-bit bus crosses the block from north to south with one register stage. This note gives everything that can be seen at the ports and in the configuration registers. The arithmetic behind the record is in the specification (doc/spec.rst, section Arithmetic).

Ports
-----

Every port is synchronous to the rising edge of ``clk`` except ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 5 7 6 66

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - W
     - Clock, 909 ps in functional mode, 10 ns in shift mode
   * - ``rst_n``
     - in
     - 1
     - W
     - Reset, active low, asynchronous, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - W
     - Scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 8
     - W
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - W
     - Scan chain outputs
   * - ``in_valid``
     - in
     - 1
     - W
     - Input beat valid
   * - ``in_data``
     - in
     - 96
     - W
     - Input beat, data or configuration
   * - ``in_ready``
     - out
     - 1
     - W
     - Input beat accepted when high together with ``in_valid``; driven by a flop
   * - ``rec_valid``
     - out
     - 1
     - E
     - Decision record valid, one cycle per candidate, no backpressure
   * - ``rec_data``
     - out
     - 48
     - E
     - Decision record
   * - ``res_valid``
     - out
     - 1
     - E
     - Winner residual beat valid
   * - ``res_data``
     - out
     - 52
     - E
     - Winner residual beat
   * - ``res_ready``
     - in
     - 1
     - E
     - Winner residual beat accepted when high together with ``res_valid``
   * - ``pt_in_data``, ``pt_in_side``
     - in
     - 256, 8
     - N
     - Pass-through bus and sideband from the copy to the north
   * - ``pt_out_data``, ``pt_out_side``
     - out
     - 256, 8
     - S
     - The same bus, registered once, to the copy to the south

Both links follow the usual rule: a transfer happens at a rising edge where valid and ready are both high. A sender holds valid and data until the transfer. The block never makes ``res_valid`` depend combinationally on ``res_ready``, and ``in_ready`` never depends on ``in_valid`` in the same cycle.

Terms
-----

- A beat carries four residuals and four source samples of one row half of an 8x8 region.
- A candidate is the 64 samples of one prediction over one 8x8 region. It arrives as 16 beats. Beat ``b`` carries row ``y = b / 2`` and columns ``x = 4 * (b mod 2)`` to ``x + 3``.
- A coding unit (CU) is 16x16 samples, four regions. It arrives as 16 candidates, prediction 0 to 3 in the outer order and region 0 to 3 in the inner order, so candidate ``k`` of a CU has prediction ``k / 4`` and region ``k mod 4``.
- Predictions 0 and 1 are intra angles, 2 is intra block copy and 3 is BDPCM.
- A transform block (TB) is the whole 8x8 candidate (size 8x8) or one of its four 4x4 quarters (size 4x4). The quarter of sample ``(x, y)`` is ``t = 2 * (y >= 4) + (x >= 4)``.

Input beats
-----------

Bit 95 tells a data beat (0) from a configuration beat (1).

Data beat:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``[10:0] + 11i``
     - Residual ``i`` (i = 0 to 3, column ``x + i``), signed, -1024 to 1023
   * - ``[53:44] + 10i``
     - Source sample ``i``, unsigned, 0 to 1023
   * - ``[87:84]``
     - Beat index, 0 to 15
   * - ``[89:88]``
     - Region, 0 to 3 (raster order of the 8x8 regions in the CU)
   * - ``[91:90]``
     - Prediction, 0 to 3
   * - ``[92]``
     - Block size, 1 for one 8x8 TB, 0 for four 4x4 TBs; read on beat 0 of each candidate
   * - ``[93]``
     - BDPCM direction, 0 horizontal, 1 vertical; read on beat 0 of a prediction 3 candidate, ignored otherwise
   * - ``[94]``
     - Last CU of a sequence; read on the first beat of a CU (candidate 0, beat 0), ignored otherwise
   * - ``[95]``
     - 0

Configuration beat:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``[63:0]``
     - Register data
   * - ``[83:64]``
     - Ignored
   * - ``[91:84]``
     - Register address
   * - ``[93:92]``
     - Ignored
   * - ``[94]``
     - Packet start, set on the first beat of a packet
   * - ``[95]``
     - 1

A configuration packet is a packet-start beat followed by any number of configuration beats without the start bit. It ends at the next data beat or packet-start beat.

Framing
-------

The block keeps an expected position: prediction, region and beat index of the next data beat. After reset, and after the last beat of each CU, the expected position is the first beat of a CU (prediction 0, region 0, beat 0). That is the CU boundary.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Beat and state
     - Outcome
   * - Data beat, position as expected
     - Taken into the candidate
   * - Data beat, position not as expected, not hunting
     - Taken as the expected beat (its own position fields are not used), framing flag set
   * - Data beat while hunting (after reset), not the first beat of a CU
     - Dropped, framing flag set
   * - Data beat while hunting, first beat of a CU
     - Taken, hunting ends
   * - Packet-start beat at a CU boundary (hunting or not)
     - Held until every earlier candidate's record has been sent, then applied
   * - Continuation beat after an applied configuration beat (idle cycles between are allowed)
     - Applied
   * - Any other configuration beat
     - Dropped, configuration flag set

A dropped beat is accepted on the link like a taken one: ``in_ready`` does not look at the beat, so a beat that will be dropped waits only where any beat would, while the input buffer is full. A configuration beat that is dropped never changes a register. Configuration beats apply in arrival order, one per cycle, and each is in effect for every candidate whose first beat arrives after it.

Because a packet is held until the pipeline is empty, no register changes under a candidate in flight, and all candidates of one CU are judged under the same configuration. The hold costs one pipeline drain (about 50 cycles) per packet.

The flags go into the record of the next candidate that is taken. A record's framing flag reports every framing event from the beat after the previous candidate's last beat up to this candidate's last beat, and the configuration flag does the same for dropped configuration beats. Both are cleared by reset and when a candidate's last beat is taken.

Configuration registers
-----------------------

Addresses not listed are ignored. All registers reset to the values given, so a candidate sent before any configuration has a defined result. Shifts are 4-bit values, 0 to 15.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 40 20

   * - Address
     - Register
     - Bits
     - Field
     - Reset value
   * - 0x00
     - ``QUANT_TS``
     - [11:0], [15:12], [27:16], [31:28]
     - Transform-skip quant scale, quant shift, dequant scale, dequant shift
     - 1024, 12, 64, 4
   * - 0x01
     - ``QUANT_DCT4``
     - as 0x00
     - DCT quant for 4x4 TBs
     - 128, 12, 512, 4
   * - 0x02
     - ``QUANT_DCT8``
     - as 0x00
     - DCT quant for 8x8 TBs
     - 256, 12, 256, 4
   * - 0x03
     - ``LAMBDA``
     - [15:0]
     - Lambda, in 1/16 of distortion per rate unit
     - 20
   * - 0x04
     - ``GATE``
     - [2:0]
     - Distinct-value threshold ``T_distinct``
     - 6
   * -
     -
     - [12:3]
     - Sharp-edge step ``T_step``
     - 24
   * -
     -
     - [19:13]
     - Sharp-edge count threshold ``T_edges``
     - 1
   * -
     -
     - [31:20]
     - Gradient threshold for 4x4 TBs ``T_grad4``
     - 384
   * -
     -
     - [48:32]
     - Gradient threshold for 8x8 TBs ``T_grad8``
     - 1792
   * - 0x05
     - ``TEST``
     - [0]
     - Parity injection: writing 1 arms it and writing 0 disarms it; once armed, the next tile-buffer word written gets all eight parity bits inverted, and it then clears
     - 0
   * - 0x80 to 0x9F
     - ``TABLE``
     - [8j+7:8j]
     - Bit cost, address bit 4 = path (0 TS, 1 DCT), bits 3:1 = context, bit 0 = half; byte ``j`` is bin ``8 * half + j``
     - see below

The bit-cost tables are in units of 1/8 bit. Their reset value, for path ``p``, context ``c`` and bin ``n``, is ``2 + 3c`` for ``n = 0`` and ``16 + 10n - c + 4p`` otherwise.

Decision record
---------------

One record leaves per candidate, in the order the candidates arrived, as a single-cycle ``rec_valid`` pulse.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``[31:0]``
     - Candidate cost, the sum of the chosen cost of each TB (unsigned)
   * - ``[35:32]``
     - Mode of each TB, 1 for DCT and 0 for transform skip; an 8x8 candidate uses bit 32 and sends 0 in bits 35:33
   * - ``[36]``
     - Block size, 1 for 8x8
   * - ``[38:37]``
     - Region
   * - ``[40:39]``
     - Prediction
   * - ``[41]``
     - CU end, set in the record of the CU's last candidate
   * - ``[43:42]``
     - CU winner prediction, valid with CU end, else 0
   * - ``[44]``
     - Framing flag
   * - ``[45]``
     - Configuration flag
   * - ``[46]``
     - Both paths ran on at least one TB of the candidate
   * - ``[47]``
     - BDPCM direction of a prediction 3 candidate, else 0

The winner is the prediction whose four candidates have the lowest sum of costs. On a tie the lower prediction index wins. Region, prediction, size and direction are those the block used, after framing.

A record is due at most 44 cycles after the candidate's last beat is taken when the block is otherwise idle.

Winner residual beats
---------------------

When every CU of a tile-buffer set has its winner, the set sends the winner's 256 residuals of each of its CUs, in CU order, as 64 beats per CU: region 0 to 3, then row 0 to 7, then columns 0 to 3 before columns 4 to 7. Sets drain one at a time in the order they were filled.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``[10:0] + 11i``
     - Residual ``i``, as received
   * - ``[44 + i]``
     - Parity error on residual ``i``
   * - ``[49:48]``
     - Winner prediction
   * - ``[50]``
     - First beat of the CU
   * - ``[51]``
     - Last beat of the CU

Each residual is stored with an even-parity bit. A parity error is reported when the stored bit does not match the stored residual, which in operation only follows a parity injection.

Tile-buffer sets
----------------

The buffer has two sets. Each holds two CUs, filled in arrival order. A set is closed when its second CU has arrived, or after one CU whose first beat has the last-CU bit set. A closed set drains once all its CUs have records with the CU end bit. It opens for filling again as soon as its last word has been read from the SRAMs, when at most five of its residual beats are still queued for the link. The next CU goes to the other set. A CU waits at the input (``in_ready`` low) while the set it needs is still closed, after at most the two beats that the input buffer holds. With ``res_ready`` held low, a set never drains, so the input stops once both sets are closed. The records continue until every candidate taken has its record.

Filling one set and draining the other go on at the same time and never meet, since each SRAM belongs to one set and a set is only ever filled or drained.

Shared resources and ordering
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where requests meet
     - Outcome
   * - Both paths' levels ready for the estimator
     - The older candidate's levels go first; within a candidate, transform skip first. Only timing depends on this: records never do
   * - Configuration packet against candidates in flight
     - The packet waits until every earlier record has left; later data beats wait behind it
   * - Configuration beat off a CU boundary
     - Dropped, configuration flag in the next record
   * - Fill against drain
     - Never on the same set; both run at full rate
   * - ``res_ready`` held low
     - The draining set holds its beat; the input stalls when both sets are closed, never earlier
   * - Reset in mid-transfer
     - See Reset

Throughput: a candidate whose TBs all run one path takes 16 cycles at the input, and one with both paths on some TB takes up to 22 cycles. On the sustained workload the average must stay at or below 17.5 cycles per candidate.

Inside the block a candidate is admitted as a whole before its first beat enters the pipeline, and its 16 beats then never wait. The input's two-entry buffer takes up to two beats ahead of that admission, so at the port ``in_ready`` can fall at any beat of a candidate, not only before its first beat.

Reset
-----

``rst_n`` is asserted and released asynchronously. It is sampled by a three-stage synchronizer. Let edge ``k`` be the first rising edge of ``clk`` that samples ``rst_n`` low. Then:

- ``in_ready`` is low after edge ``k + 2``;
- every other register is reset at edge ``k + 3``, so ``rec_valid`` and ``res_valid`` are low after it;
- every candidate without a sent record, every CU without a sent winner and every buffered residual is discarded, the sticky flags are cleared, the configuration registers return to their reset values and the input starts hunting for the first beat of a CU.

Let edge ``r`` be the first rising edge that samples ``rst_n`` high again. The registers leave reset at edge ``r + 3``, and ``in_ready`` rises after edge ``r + 2``, so the first beat that can be taken is taken at ``r + 3`` by logic that is out of reset. No beat is ever taken while the logic behind ``in_ready`` is in reset.

The minimum reset pulse is three clock periods of ``rst_n`` low. The pass-through register has no reset and keeps running through a reset. A beat taken at edge ``k + 2`` or earlier belongs to the traffic that the reset discards.

Pass-through
------------

``pt_out_data`` and ``pt_out_side`` equal ``pt_in_data`` and ``pt_in_side`` one clock cycle earlier, in every cycle, with or without reset. A column of three copies therefore delays the bus by three cycles.

Shift mode
----------

With ``scan_en`` high every flop shifts along its chain and every clock gate is open. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. A chain may invert, since the scan flop has only an inverted output; the chain order and inversions are written by the flow. After a shift the state is arbitrary, and a reset must be applied before functional use.
