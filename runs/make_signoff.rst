make signoff of 4ea4690
=======================

``make signoff`` from a fresh clone of 4ea4690 on a new machine, with an empty HOME and no other environment (``env -i``, PATH alone), started at 18:56 UTC. scripts/signoff.sh pins each layout stage to the thread count that built the fifth pass (runs/fifth_pass.rst): placement 8, the tree and global route 12, detailed route 10, the ECO rounds 12. The run builds 6_final of lanes6_eco2, the database that both sign-off configurations name by default.

The question it answers: does the chain that ``make signoff`` builds repeat the fifth pass (variant lanes6t), which the same flow files built stage by stage, so that the figures of lanes6t_eco2 are the figures of this chain?

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Step
     - Time
     - This run (lanes6)
     - Fifth pass (lanes6t)
   * - synthesis, floorplan, placement (8 threads)
     - 20 min 27 s
     - 3_place written
     - the same flow files
   * - tree and global route (12 threads)
     - 47 min 40 s
     - 41 gates and 173 clones, 585 gated leaves, 304 trunk nets, 81 gate delay buffers; after the tree's repair setup -28.62 ps, hold +9.72 ps; global route: no overflow, 1,012,939 um, 358 hold buffers, setup -23.226 ps
     - 214 gates and clones, 585 leaves, 81 gate delay buffers; -28.6 ps, +9.7 ps; no overflow, 358 hold buffers, -23.2 ps
   * - detailed route and final stage (10 threads)
     - 79 min 25 s
     - 41,576 markers at iteration 0, 0 after seven iterations, 767,015 um; peak 44.6 GB; 141,355 cells
     - 41,576 to 0 in seven iterations
   * - ``make clock-tree`` on 6_final of lanes6
     - 1.5 min
     - insertion 306.6 ps, skew 66.9 ps at SS
     - 306.6 ps, 66.9 ps
   * - first ECO round, ``make eco`` (12 threads)
     - 1 h 44 min
     - 341 cells changed, 6,933 nets routed again; the router stopped on DRT-1231 at u_dct_path/square_half[0][2]/SI and eco_route.sh ran it again (19,065 markers to 0); after routing setup -15.5 ps, hold +5.5 ps; 128 cells to SLVT: setup -8.3 ps (TNS -37.0 ps)
     - 341 cells, 6,933 nets; the same pin and restart, 19,065 markers to 0; -15.5 ps, +5.5 ps; 128 cells: -8.3 ps (TNS -37.0 ps)
   * - ``make clock-tree`` on 6_final of lanes6_eco
     - 1.5 min
     - insertion 306.7 ps, skew 66.9 ps at SS
     - 306.7 ps, 66.9 ps
   * - second ECO round, ``make eco2`` (12 threads), repair session
     - 
     - one skew buffer, 132 cells changed, 2,954 nets to route again; the router stopped on DRT-1231 at u_config/g_word[31].entries[14]/SE, and the second routing session started from 9,194 markers
     - one skew buffer, 132 cells, 2,954 nets; the same pin and restart, 9,194 markers

Every figure compared above is the same in both runs, to the last digit printed, from the tree stage to the second ECO round's restarted routing, both rounds' router restarts included. The second ECO round started at 23:17 UTC; its repair session and the first iteration of its restarted routing repeated the fifth pass's, and the run was stopped while that routing ran, so its routed figure, the sign-off, the column, the own scripts and the hand-off set did not run. Since the chain repeats up to the second round's routing, the second round's figures are taken from lanes6t_eco2 (runs/fifth_pass.rst): setup -10.546 ps at SS on u_decide/copy_dct[1], SIGNOFF FAIL with 27 passed, failed slack and record. That figure is the one in the README and in signoff/pending.

Timing of the chain on this machine: 2 h 28 min to the routed database and 1 h 44 min for the first ECO round, both with a fixed thread count. With the fifth pass's 1 h 35 min for the second round and about 1 h 15 min for the sign-off runs, the views, the column and the checks side by side, a whole ``make signoff`` takes about seven hours.
