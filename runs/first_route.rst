First routing pass of the block
===============================

The first pass took the first placement (RTL of b710ff2, lanes6) through the clock tree, global and detailed routing with the flow's scripts at 662883e, to find the traps of the later stages. Timing repair after the tree was cut short (``TNS_END_PERCENT=0``, no last gasp) and global routing ran without its incremental repair, since timing was already known to miss (runs/first_placement.rst).

Clock tree and repair
---------------------

The tree and its figures are in clock_tree.rst. Repair after the tree took setup from -244.9 ps (11,760 failing endpoints) to -146.7 ps, and hold repair inserted 5,499 buffers, most of them on scan paths between neighboring flops of a chain::

   final |  0 | 5499 | 0 | +2.0% | 10.004 | 0.000 | u_config/g_word[17].entries[1]$_SDFF_PN0_/SI
   [INFO RSZ-0032] Inserted 5499 hold buffers.

Global routing
--------------

Global routing (19 minutes on 8 threads) ended with no overflow and 24.7% of the resources used, but unevenly::

   Layer   Resource   Demand   Usage (%)
   M2        885036   425541     48.08%
   M3       1215387   487502     40.11%
   M4        934091   197502     21.14%
   M5        919686   122035     13.27%
   M6        608812    28358      4.66%
   M7        610514    16398      2.69%

No antenna violation was found after global routing.

Detailed routing
----------------

The first iteration of detailed routing took 76 minutes on 8 threads and ended with 51,033 markers, nearly all on M2 and M3::

   Viol/Layer      M1     M2     M3     M4    M5
   EOL              0   3324    645    303    22
   Metal Spacing  283   1318   2508    403   125
   Recheck         34   7509   4663    877   112
   Short            0   4748   1099    433   147
   eolKeepOut       0  17937   2097   1324   126

The router's memory rose to 42 GB in the second iteration, which left no room for other runs on the machine, and the run was stopped there. No routed database, GDS or sign-off run came from this pass.

Fix for the next pass
---------------------

The markers sit where global routing packed the demand, on M2 and M3, while M5 to M7 stayed nearly empty. A hook before global routing (pre_global_route.tcl) now offers 55% less capacity on M2, 40% less on M3, 25% less on M4 and 15% less on M5 to M7, in place of a flat 25%, so that longer nets go up. The placer does not see these adjustments. Detailed routing should also run with fewer threads or alone on the machine, since its memory grows with the thread count.

Global routing of the same tree database with these adjustments (20e7b88, 4 threads) again ended with no overflow, and moved the demand up::

   Layer   Resource   Demand   Usage (%)
   M2        489502   284413     58.10%
   M3        931866   426667     45.79%
   M4        934091   307378     32.91%
   M5       1029351   189886     18.45%
   M6        692048    52907      7.64%
   M7        698398    27818      3.98%

M2 carries a third less wire and M4 and M5 about half as much again. Detailed routing was not run on it in this pass.
