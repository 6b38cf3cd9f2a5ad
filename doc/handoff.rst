Bergamot-RDO hand-off set
=========================

``bergamot_rdo`` leaves the project as one folder, ``build/handoff/bergamot_rdo``, from which chip integration places, connects and times the three copies of the column. Every file in it comes from one final database, the results folder that ``HANDOFF_RESULTS`` names. By default this is ``FINAL_RESULTS`` (flow/block.mk), the second ECO round (variant ``lanes6_eco2``), which is the database that ``make signoff`` builds and judges. ``make handoff`` builds the folder and ``make handoff-check`` holds it to its sources and to the checks behind each file.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 24 36 14 26

   * - File
     - What it is
     - Corner or mode
     - Source
   * - ``bergamot_rdo.gds``
     - the layout, with the kit's cells merged
     - all
     - ``6_final.gds`` of the results folder
   * - ``bergamot_rdo.lef``
     - the abstract, with the outline, the pins and the occupied layers as blockages
     - all
     - ``make block-views``, slow session
   * - ``bergamot_rdo_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the Liberty timing model, calibrated to the block's own STA
     - SS, TT, FF
     - ``make block-views``, one session a corner
   * - ``bergamot_rdo.v``
     - the gate netlist, without physical-only cells
     - all
     - ``6_final.v`` of the results folder
   * - ``bergamot_rdo_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the parasitics of the final layout
     - SS, TT, FF
     - the sign-off run, ``parasitics/CORNER.spef``
   * - ``bergamot_rdo_func_ss.sdc`` and five more
     - the constraints as sign-off read them, in plain SDC
     - func and shift, each at SS, TT and FF
     - the sign-off run, ``timing/MODE/CORNER/effective.sdc``
   * - ``MANIFEST``
     - each file's view, sha256, source and database
     -
     -

SS, TT and FF are the kit's slow, typical and fast libraries (WC, TC and BC in the platform). The kit has no layout for the four SRAMs, so the GDS holds ``fakeram_256x64`` and ``fakeram7_256x32`` as empty cells, and sign-off takes them as their LEF pins. The Liberty views of each corner come from a session of their own, because a session with several corners gives every view the slow corner's clock-to-output.

Where the files come from
-------------------------

The GDS and the netlist are copied from the results folder as they are.

The abstract and the Liberty views are written by ``make block-views``, pointed at the same database and at a folder of that database's own under ``build/handoff_views``. ``build/views``, which the column's flow and sign-off read, stays as it is. The views are written again only when the contents of the database, of the view scripts or of the block's SDC change, and not when a fresh checkout makes every script newer than the database. On ``lanes6_eco3`` at e217a01 the hand-off views equaled those in ``build/views`` byte for byte.

The SPEF files are the ones that the block's sign-off extracts from its export of the database, with the platform's RC rules and the kit's via resistance. ASAP7 has one set of RC rules, so the three files are identical, and sign-off says so in a note on its corners check. Compared with the flow's ``6_final.spef`` of lanes6_eco3, on which the Liberty views were calibrated, the values are the same. Only the hierarchy divider (``|`` against ``/``) and the spelling of 2,030 names of clock nets and clock buffers in the name map differ, because the sign-off export removes the escaped slashes that the tree builder writes into them.

Both modes read ``constraints/bergamot_rdo.sdc``, and sign-off sets ``SIGNOFF_MODE`` to the mode's name. That file needs the sign-off command's own Tcl for its port budgets, so the set carries instead the SDC that each sign-off session wrote back after reading it, with no command outside SDC. Port delays count from the clock pin of the register whose arrival lies nearest the mean register arrival, and that register changes with the corner, so there is one file for each mode and corner.

Times in these SDC files are in ns and capacitances in fF, and the files have no ``set_units`` line. The kit's Liberty files, and so the block's views, are in ps. OpenSTA and OpenROAD read numbers in the libraries' units unless told otherwise, and then take the functional period of 0.909 as 0.909 ps. The checks read the SDC after ``set_cmd_units -time ns -capacitance fF``, and the MANIFEST states the units too.

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference pin of the port delays
   * - SS
     - ``u_dct_path/square_half[0][1]$_DFF_P_/CLK``
   * - TT
     - ``u_dct_path/g_level_scale[2].u_scale/q[7]$_DFF_P_/CLK``
   * - FF
     - ``u_dct_path/part_value[2][16]$_DFF_P_/CLK``

A run of the block on its own reads the netlist, the SPEF of a corner and the SDC of a mode at that corner.

Checks
------

``make handoff`` copies nothing unless the block's sign-off run read this database and the committed SDC is still the file that it read, and an earlier set then stays as it was. ``make handoff-check`` holds every file to what it stands for.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Files
     - Held by
   * - every file
     - its sha256 equals the MANIFEST's and its source's, and the MANIFEST names the database. The block's sign-off says PASS or OPEN and read this database.
   * - ``bergamot_rdo.v``
     - its sha256 equals ``layout/final.v`` of the block's sign-off run, the netlist that the ``equiv`` check proved equal to the synthesized one, and ``equiv`` passed. The sign-off configuration names the database under ``odb`` and the synthesized netlist under ``synth``. The run writes ``final.v`` from the database, and its equivalence check reads that file, which handoff-check confirms from the check's command line.
   * - ``bergamot_rdo.gds``
     - its sha256 equals the GDS that the block's sign-off recorded, on which ``drc`` and ``lvs`` passed.
   * - ``bergamot_rdo.lef``
     - ``make check-twins`` holds it to the twin rule. The column's sign-off covers it with ``macros:lef/bergamot_rdo`` (the column's layout against the LEF), ``macros:liberty/bergamot_rdo`` and ``macros:model/bergamot_rdo`` (the pins of the Liberty and of the model against the LEF), and with ``lvs``, which traces the copies' pins in the block's GDS. handoff-check requires these items to pass, and the column's run to have read a LEF with the same sha256.
   * - Liberty views
     - ``make compare-views`` on the hand-off files against the block's STA on the database, within 5 ps, at every corner. The column's run must have read the same files.
   * - SPEF
     - the sign-off ``parasitics`` items SS, TT and FF, which find every loaded net annotated.
   * - SDC
     - the sign-off checks ``sdc``, ``slack``, ``constrained`` and ``exceptions``, and the committed SDC unchanged since the run.
   * - netlist, SPEF and SDC together
     - for each mode and corner, sta reads the three files of the set with the libraries of the sign-off session, and its worst setup and hold slack must lie within 1 ps of sign-off's figures (``scripts/handoff_timing.tcl``).

The timing replay takes the libraries from the sign-off session, not from the kit, because sign-off drops the ``when`` conditions of the kit's sequential arcs. With the kit's own files, ``scan_en`` held at 1 in shift mode hides the D pin checks of the scan flops, among them the 455 ps bound on ``rst_n``. At FF the worst shift setup slack then reads 9,435.58 ps instead of 209.87 ps. Integration should know this when it times the copies in shift mode.

A comparison of the views that fails only on items listed in ``signoff/pending`` as ``compare_views.ITEM`` leaves handoff-check open, with exit 0, as CI treats the project's own checks. Any other failure, a missing file or a check that prints no verdict fails it.

``make handoff-check-negative`` gives the check a copy of the set in which the netlist is cut to half its length, with its MANIFEST row rewritten to the cut file's sha256, and the SS SPEF is missing (``tests/cases/handoff_tampered.sh``). The check must report the netlist as differing from its source and from the proved netlist, and the SPEF as missing.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target or variable
     - Use
   * - ``make handoff``
     - the views of the database, then the set and its MANIFEST in ``HANDOFF_DIR``
   * - ``make handoff-check``
     - the checks above. Logs go to ``build/handoff_check``
   * - ``make handoff-check-negative``
     - the tampered set above
   * - ``HANDOFF_RESULTS``
     - the results folder of the database, by default ``FINAL_RESULTS``
   * - ``HANDOFF_SIGNOFF``, ``HANDOFF_COLUMN_SIGNOFF``
     - the block's and the column's sign-off folders, by default ``build/signoff/bergamot_rdo`` and ``build/signoff/rdo_column``
   * - ``HANDOFF_DIR``
     - the folder of the set, by default ``build/handoff/bergamot_rdo``

Pointing ``HANDOFF_RESULTS`` at a new database needs a sign-off run of the block on it first, since the SPEF and SDC come from that run. handoff-check also needs the column's sign-off on the new views, which in turn needs ``make block-views`` into ``build/views`` and the column's flow.

Current set
-----------

The current set is built from 6_final of lanes6_eco2, the best routed database and the one that ``make signoff`` builds, which is not signed off (README, Status). It is built with a separate sign-off run of the block on that database (SIGNOFF PASS, not part of a whole ``make signoff``) and the column's sign-off on that database's views (SIGNOFF OPEN on the tool: row alone); ``make handoff-check`` on it had passed 31 items with no failure (the files against their sources, the netlist the equivalence run proved, the GDS the run judged, and setup and hold of both modes at SS, TT and FF equal to sign-off's) when its run was stopped before its last items; it has not passed as a whole (runs/make_signoff.rst). The set built at e217a01 from an earlier database, 6_final of lanes6_eco3, is superseded: its Liberty files carry one clock-to-output arc per output, whose earliest arrival lay up to 33.5 ps late at SS. The checks' results on that set are in runs/handoff.rst.

Open points
-----------

- The Liberty views are calibrated on the flow's ``6_final.spef`` and the set carries sign-off's SPEF. Their values are the same today, and nothing checks that they stay so.
- Each SDC holds the sign-off's choice of reference register for its corner. A tool that reads one SDC for several corners takes one register's arrival for all of them.
- Any change to the block's SDC, even in flow mode alone, holds the set back until the block's sign-off runs again.
