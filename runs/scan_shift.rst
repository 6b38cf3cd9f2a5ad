Scan shift simulation
=====================

``make scan-shift`` writes the gate netlist of a database with ``write_verilog`` (taps, fillers and decaps left out), builds the cell models from the ASAP7 TT Liberty with ``yosys read_liberty`` and writes its own model of each ICG master, which the Liberty gives only as a state table. The SRAMs use the bench models in ``tb/models``. The database is ``6_final.odb`` by default and is chosen with ``SCAN_DB``. The chain list ``scan_chains.txt`` is read from beside it.

Two checks run on every chain:

- ``scripts/scan_trace.py`` walks each chain in the netlist back from ``scan_out[i]`` through buffers, inverters and scan flops to ``scan_in[i]``. The flops must be those of the chain list, in its order, and the number of inversions (one per SDFH, since it has only QN, plus any inverter) gives the chain's polarity.
- ``tb/scan_shift_tb.sv`` holds ``scan_en`` high, clocks at 100 MHz and pushes a 32-bit xorshift pattern into all eight chains at once for twice the longest chain plus 16 cycles. From cycle L on, where L is the chain length in the chain list, every bit at ``scan_out[i]`` must equal the bit sent L cycles before, inverted when the chain inverts. A chain of another length fails about half of its bits.

The script prints PASS or FAIL for each chain and exits non-zero on any failure.

Runs
----

When these runs were made no ``6_final.odb`` existed, so they used the placed and the clock-tree databases of the main build, copied at the time of the run. The run on 6_final of lanes6_eco2 is in runs/make_signoff.rst (8 of 8 chains, 2,000 bits through 1,984 flops).

.. list-table::
   :header-rows: 1

   * - Database
     - Result
     - Time
   * - ``3_place.odb``
     - 8 of 8 chains pass, 1,734 to 1,735 flops, chain 3 non-inverting, the rest inverting
     - 5 min 48 s, of which Verilator about 5 min
   * - ``4_cts.odb``
     - 8 of 8 chains pass, same lengths and polarity, through the clock tree and the 41 ICGs
     - 6 min 38 s
   * - ``3_place.odb`` with ``tests/cases/scan_crossed_chains.tcl``
     - chains 2 and 5 fail (``make scan-shift-negative``), the other six pass
     - 5 min 47 s

The negative case swaps the scan inputs of position 100 in chain 2 and position 200 in chain 5::

   FAIL trace chain 2: starts at scan_in[5], not scan_in[2]
   FAIL shift chain 2: 835 of 1751 bits wrong after 1735 cycles, first at cycle 1742
   FAIL shift chain 5: 842 of 1751 bits wrong after 1735 cycles, first at cycle 1736

Notes
-----

- The C++ of the 130,000-cell netlist is compiled at ``-O0``. With the default optimization the build took 12 minutes, against 5 at ``-O0``, and the shift itself runs in 5 s.
- The simulation is two-state and uses the TT function of each cell. It shows connectivity and polarity of the chains, not shift timing, which sign-off judges in the shift mode.
- The check has not yet run on a routed database. Hold buffers that routing adds to the chains are buffers or inverter pairs, which the trace follows.
