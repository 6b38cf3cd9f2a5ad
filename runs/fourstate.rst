Four-state run
==============

``make fourstate`` compiles the RTL, the bench models of the SRAMs and the clock gate, and ``tb/fourstate_tb.sv`` with ``iverilog -g2012 -gsupported-assertions`` and runs it in ``vvp``. The bench applies three cycles of reset and then sends one CU of 16 candidates from the first cycle after reset, with no configuration. From the fourth edge after ``rst_n`` rises, every bit of ``in_ready``, ``rec_valid``, ``res_valid``, ``scan_out`` and ``pt_out_side`` must be 0 or 1 on every edge, and each record must be fully known. A watchdog ends the run after 5,000 cycles, and a failing RTL assertion fails the run.

False failure in the first bench
--------------------------------

The first version of the bench tested ``$isunknown({in_ready, rec_valid, res_valid})`` and failed on cycles 4 to 40::

   FAIL cycle 4: control output unknown (in_ready 1 rec_valid 0 res_valid 0)
   FOURSTATE FAIL: 37 errors

A scratch copy that printed ``$isunknown`` of each signal next to that of the concatenation showed ``isunknown each 0 0 0`` on the same cycles, so the failure comes from Icarus 13 and not from the RTL. Each bit is now compared with ``!== 1'b0`` and ``!== 1'b1`` on its own, and the record with a reduction XOR.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make fourstate`` (RTL at d23c083)
     - ``FOURSTATE PASS: 16 records, no control output unknown``, 2.5 s
   * - ``make fourstate-negative`` (``FOURSTATE_SKIP_RESET``, no reset pulse)
     - fails as it must: ``FAIL cycle 4: in_ready is x``, no records, stopped by the watchdog

No X problem was found in the RTL. The run covers one CU after reset. It does not cover a reset in mid-traffic, which the bench on the RTL covers in two states.
