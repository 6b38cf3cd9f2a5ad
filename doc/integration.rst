Bergamot-RDO integration notes
==============================

The column ``rdo_column`` stacks three hardened copies of ``bergamot_rdo``, one per color plane, with no gap between them. ``u_plane0`` is the northernmost copy and ``u_plane2`` the southernmost. The copies are placed R0. Each ``pt_out`` pin of a copy lies on the ``pt_in`` pin of the copy below it, and the 264-bit pass-through connects by abutment, without a wire. The column adds only port buffers, the clock and reset distribution and the M8 and M9 chip grid. Each copy has about 142,000 placed cells and four SRAMs and runs at 909 ps (1.1 GHz).

The design is not signed off (README, Status): the column's sign-off is open on the parasitics of the pass-through nets that abutment joins, a fault of the sign-off command (Open items); no ``make signoff`` has run from a clean checkout to the end; and ``make handoff-check`` has not passed as a whole on the current set. The best routed database of the block is 6_final of lanes6_eco2, the database that ``make signoff`` builds, on which a separate block sign-off run ends in SIGNOFF PASS. The views, the column and the hand-off set named below as current come from that database. Figures that name 6_final of lanes6_eco3, an earlier database that the current flow does not build, and the routed column built at 90c33ec on its copies, have not been measured again on the current one. The SRAMs have typical-only Liberty views, so every slack and latency below is an estimate to that extent.

Floorplan
---------

The column is built from the block's abstract. Its outline is derived from the LEF's ``SIZE`` each time the flow runs (``make column-outline``).

- The copies sit in one stack, flush with each other.
- A strip of 8.64 um surrounds the stack on all four sides. It holds the port buffers of that edge, and the west strip also holds the clock tree and the reset and scan enable buffers.
- 8.64 um is the least common multiple of the row height (0.27 um), the site width (0.054 um) and the track pitches of M1 to M9 (0.036, 0.048, 0.064 and 0.08 um). With it, ``u_plane2`` lies on the column's track grid on every layer and all three copies lie on it for the vertical layers.
- The core stops one row (0.27 um) short of the die at the north and south edges, so that the outermost rails lie inside the die and keep their vias.

.. list-table::
   :header-rows: 1

   * - Item (routed column, 6_final of ``rdo_column/base``)
     - Value
   * - Copy die (frozen outline)
     - 239.49 x 160.38 um
   * - Column die
     - 256.77 x 498.42 um
   * - ``u_plane2`` origin
     - (8.64, 8.64) um
   * - ``u_plane1`` origin
     - (8.64, 169.02) um
   * - ``u_plane0`` origin
     - (8.64, 329.40) um
   * - Port buffers in the column's netlist, west / east / north / south
     - 344 / 309 / 264 / 264 (one for each port except ``clk``)

The copy height of 160.38 um is not a multiple of the M4 and M6 pitches, so the horizontal pins of ``u_plane1`` and ``u_plane0`` lie off the column's base tracks. The column adds each copy's M4 and M6 track patterns as further patterns (flow/rdo_column/make_tracks.tcl), without which the router found no access point on two copies' ``clk`` pins.

Pins
----

The block's pins are read from the abstract of 6_final of lanes6_eco3 (``build/views/bergamot_rdo.lef``), and the column's pins from the routed column's DEF; the current flow places the block's pins with the same script. An offset is the pin's center, measured from the south-west corner of the block or the column, along y on the west and east edges and along x on the north and south edges. Pins on M4 and M5 are 0.024 um wide, pins on M6 and M7 0.032 um, and every pin reaches 0.192 um into the die. Within a bus the even bits take the first layer named and the odd bits the second.

The column's pins face the copy pins that they serve, on the same layer. ``clk``, ``rst_n`` and ``scan_en`` feed all three copies and face ``u_plane1``. Column bit ``8p + i`` of ``scan_in`` and ``scan_out`` belongs to chain ``i`` of ``u_planep``, and the wide buses are split the same way (``in_data[287:192]`` serves ``u_plane2``). Bit ``p`` of ``in_valid``, ``in_ready``, ``rec_valid``, ``res_valid`` and ``res_ready`` serves ``u_planep``. The column's west and east pins lie on its base tracks, and sit slightly off the center of the copy pin they face: 24 nm on M4 and 8 nm on M6 for ``u_plane0``, 12 nm and 4 nm for ``u_plane1``, none for ``u_plane2``.

West edge:

.. list-table::
   :header-rows: 1

   * - Group
     - Layer
     - Block pins
     - Block offset (um)
     - Column pins
     - Column offset (um)
   * - ``in_valid``
     - M6
     - 1
     - 156.688
     - 3
     - 165.328 to 486.096
   * - ``in_ready``
     - M4
     - 1
     - 156.828
     - 3
     - 165.468 to 486.252
   * - ``in_data``
     - M4, M6
     - 48, 48
     - 21.564 to 154.000
     - 144, 144
     - 30.204 to 483.408
   * - ``clk``
     - M4
     - 1
     - 79.068
     - 1
     - 248.076
   * - ``rst_n``
     - M6
     - 1
     - 79.184
     - 1
     - 248.208
   * - ``scan_en``
     - M4
     - 1
     - 76.764
     - 1
     - 245.772
   * - ``scan_in``
     - M4, M6
     - 4, 4
     - 12.112 to 19.728
     - 12, 12
     - 20.752 to 349.136
   * - ``scan_out``
     - M4, M6
     - 4, 4
     - 3.132 to 10.064
     - 12, 12
     - 11.772 to 339.472

In the block, ``in_data[95:48]`` lie north of ``clk`` (81.488 to 154.000 um) and ``in_data[47:0]`` south of ``scan_en`` (21.564 to 76.368 um).

East edge:

.. list-table::
   :header-rows: 1

   * - Group
     - Layer
     - Block pins
     - Block offset (um)
     - Column pins
     - Column offset (um)
   * - ``rec_valid``
     - M4
     - 1
     - 115.500
     - 3
     - 124.140 to 444.924
   * - ``rec_data``
     - M4, M6
     - 24, 24
     - 82.284 to 115.600
     - 72, 72
     - 90.924 to 445.008
   * - ``res_valid``
     - M6
     - 1
     - 81.424
     - 3
     - 90.064 to 410.832
   * - ``res_data``
     - M6, M4
     - 26, 26
     - 45.584 to 80.892
     - 78, 78
     - 54.224 to 410.316
   * - ``res_ready``
     - M4
     - 1
     - 44.892
     - 3
     - 53.532 to 374.316

North edge (the column's pins are those of ``u_plane0``):

.. list-table::
   :header-rows: 1

   * - Group
     - Layer
     - Block pins
     - Block offset (um)
     - Column pins
     - Column offset (um)
   * - ``pt_in_data``
     - M5, M7
     - 128, 128
     - 205.392 to 236.624
     - 128, 128
     - 214.032 to 245.264
   * - ``pt_in_side``
     - M5, M7
     - 4, 4
     - 236.172 to 237.420
     - 4, 4
     - 244.812 to 246.060

South edge (the column's pins are those of ``u_plane2``):

.. list-table::
   :header-rows: 1

   * - Group
     - Layer
     - Block pins
     - Block offset (um)
     - Column pins
     - Column offset (um)
   * - ``pt_out_data``
     - M5, M7
     - 128, 128
     - 205.392 to 236.624
     - 128, 128
     - 214.032 to 245.264
   * - ``pt_out_side``
     - M5, M7
     - 4, 4
     - 236.172 to 237.420
     - 4, 4
     - 244.812 to 246.060

The pass-through bits run from west to east in bit order over the SRAM column (flow/bergamot_rdo/pins.tcl). Abutment rests on the twin rule. Each north pin ``pt_in_NAME`` has its south twin ``pt_out_NAME`` on the same layer, at the same x and with the same width. ``make check-twins`` holds the LEF to that rule (scripts/check_twins.tcl), and on this abstract it reads ``PASS twins: 264 north pins of bergamot_rdo have their south twin on the same layer, x and width``. ``make check-twins-negative`` shows that the check rejects a LEF in which one pin was moved. The column's north and south pins sit at the copies' x, so the column keeps the twin rule and two columns could abut as the copies do.

The abstract blocks M1 to M7 over the whole copy. M8 and M9 are free above a copy and carry the column's grid.

Power
-----

Each copy's supply pins are its M7 straps, which run over the full height of the core:

.. list-table::
   :header-rows: 1

   * - Pin (abstract of 6_final of lanes6_eco3)
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First strap, left edge (um)
     - Extent in y (um)
   * - ``VSS``
     - M7
     - 44
     - 0.544
     - 5.4
     - 2.008
     - 1.071 to 159.309
   * - ``VDD``
     - M7
     - 44
     - 0.544
     - 5.4
     - 3.032
     - 1.071 to 159.309

The chip grid runs over the whole column on M8 (horizontal) and M9 (vertical) and joins each copy's M7 straps from M8 (flow/rdo_column/pdn.tcl). The strips get rails and straps of their own, which the grid generator leaves out over the copies.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - strips
   * - M5
     - 0.12
     - 2.16
     - strips
   * - M6
     - 0.288
     - 2.16
     - strips
   * - M7
     - 0.544
     - 4.32
     - strips
   * - M8
     - 1.6
     - 10.8
     - whole column
   * - M9
     - 1.6
     - 10.8
     - whole column

The via arrays from M6 to M7 use a cut pitch of 0.34 by 0.08 um, and those from M8 to M9 a cut pitch of 0.114 um, because the stock arrays break the kit's cut spacing rules there. The column's supply pins are its M9 straps, 24 for each rail over the column's full height, ``VSS`` from x = 1.2 um and ``VDD`` from x = 6.6 um (left edges, routed column's DEF).

The chip feeds the column through bumps on M9. The column's final report models each bump as a 16 um pad at a pitch of 50 um along the straps, counted as all the strap points under its pad (flow/rdo_column/pre_final_report.tcl). That report gives M8 and M9 the extraction rules' sheet resistances (8.4e-3 and 8.9e-3) by ``set_layer_rc``, since the platform gives them none. It draws the vectorless typical figure of the views for each copy (439 mW from 6_final of lanes6_eco3), and on the column built at 90c33ec it reads 4.98% on VDD and 2.91% on VSS. It shows that the grid is joined, but it is not the figure held to the share.

The requirements split 2% of static drop per rail between the levels, 0.5% to the block and 1.5% to the column. Sign-off's ir check feeds each rail at the design's pins, the block's M7 straps and the column's 24 M9 straps, with ideal supplies, and gives each copy in the column the power of the block's sign-off run (73.8 mW). The runs on lanes6_eco3 read:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block, sign-off run on 6_final of lanes6_eco3
     - Column, sign-off on the views of c9dc38a (SIGNOFF OPEN, parasitics only)
     - Both levels
   * - VDD
     - 0.28% (1.98 mV)
     - 0.69% (4.80 mV, worst over ``u_plane1``)
     - 0.97%
   * - VSS
     - 0.29% (2.06 mV)
     - 0.41% (2.89 mV, worst over ``u_plane0``)
     - 0.71%

Each level stays inside its share, so the strap widths above stand. On 6_final of lanes6_eco2 the block's sign-off run reads 0.26% on VDD and 0.28% on VSS, and the column's, on the column built from it, 0.66% on VDD and 0.40% on VSS. The column's share is judged with ideal supplies at its M9 straps. The bumps and the chip grid above them are not part of it.

Clock
-----

``clk`` enters the column unbuffered and drives the column's tree in the west strip, whose only sinks are the three copies' ``clk`` pins. In the routed column the port drives a BUFx12 and two branches of two BUFx8 each, one to ``u_plane0`` and one to ``u_plane1`` and ``u_plane2``. Each copy's ``clk`` pin is driven by a BUFx16f placed 3 um west of the pin (flow/rdo_column/post_cts.tcl), so the long wire drives only that buffer's input. The tree is built with the wire RC of M5 and M6. Skew between the three pins adds directly to the setup and hold of the pass-through between copies, since the launching and capturing registers sit in neighboring copies.

The column's constraints drive ``clk``, ``rst_n`` and the data inputs with a BUFx4_ASAP7_75t_L and load each output with 10 fF (constraints/rdo_column.sdc). A chip driver other than that moves the figures below.

For balancing, the chip tree sees the column as one sink whose registers sit, on average, the column's distribution plus the insertion inside a copy behind the ``clk`` port. The column's sign-off reads the SDC once for each corner on the routed column and its extracted parasitics, and its recorded constraints hold the sum as the latency of ``clk_copies``. Flat timing, which has the copies' registers in its netlist, measures the mean directly and agrees within 2.2 ps (runs/column_budgets.rst).

.. list-table::
   :header-rows: 1

   * - Corner
     - Column distribution (mean of the three ``clk`` pins)
     - ``clk`` pins, ``u_plane0`` / ``u_plane1`` / ``u_plane2``
     - Insertion inside a copy (mean register arrival)
     - Port to mean register arrival, column sign-off
     - Same, flat timing
   * - SS
     - 146.9 ps
     - 137.2 / 151.9 / 151.8 ps
     - 263.7 ps
     - 410.6 ps
     - 408.4 ps
   * - TT
     - 110.5 ps
     - 103.8 / 113.9 / 113.8 ps
     - 216.0 ps
     - 326.5 ps
     - not run
   * - FF
     - 89.9 ps
     - 85.0 / 92.5 / 92.4 ps
     - 191.7 ps
     - 281.6 ps
     - 280.2 ps

The insertion inside a copy is the mean register arrival that ``make block-views`` writes beside the views for each corner (``build/views/bergamot_rdo_arrival_CORNER.tcl``). The views carry the spread of the copy's clock as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``, the earliest and latest arrival at any register or SRAM clock pin, calibrated to the block's STA with its derates (scripts/view_sta.tcl):

.. list-table::
   :header-rows: 1

   * - View
     - Earliest clock pin, rise / fall
     - Latest clock pin, rise / fall
     - ``clk`` pin capacitance
   * - ``bergamot_rdo_ss.lib``
     - 223.3 / 240.5 ps
     - 331.8 / 355.8 ps
     - 31.2 fF
   * - ``bergamot_rdo_tt.lib``
     - 181.8 / 193.6 ps
     - 273.5 / 295.6 ps
     - 31.6 fF
   * - ``bergamot_rdo_ff.lib``
     - 160.8 / 169.3 ps
     - 244.4 / 264.6 ps
     - 32.2 fF

These figures count from the copy's ``clk`` pin with no driving cell and no source latency. The block's clock-tree check reads the latest pin at 371.9 ps at SS on the same database, with the block SDC's BUFx4 driving cell on ``clk``. The current flow builds another tree (Bergamot-RDO specification, section Clocks, reset and test), which reads 306.7 ps of insertion and 67.1 ps of skew at SS on 6_final of lanes6_eco2; the current views carry that tree's latency arcs and ``clk`` pin load.

The tree builder sizes the column's tree for the load that the block's Liberty gives at ``clk``. A view written before the block's tree exists gives the whole flop load (3,096 fF at 3_place), and the column's tree then reaches the copies 7.4 to 8.2 ns late. Only a view of a block with its tree built is meaningful for the column's clock.

Port budgets and slack
----------------------

The column has no registers. Its port delays count from the copies' mean register arrival, the latency of the virtual clock ``clk_copies`` in the table above. That latency already holds both parts, the column's distribution and the insertion inside a copy. The column's flow loads two corners at once, so after its tree it counts the port delays from ``u_plane1``'s ``clk`` pin plus the slow corner's insertion for setup and the fast corner's for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional mode (909 ps)
     - Shift mode (10 ns)
   * - West inputs and outputs
     - 455 ps
     - 4.0 ns
   * - East inputs (``res_ready``)
     - 455 ps
     - 4.0 ns
   * - East outputs
     - 410 ps
     - 4.0 ns
   * - North inputs, south outputs
     - 455 ps
     - 4.0 ns

On the views of 6_final of lanes6_eco2 the column's sign-off reads setup +10.9 ps at SS, +138.0 ps at TT and +204.8 ps at FF, and hold +115.7, +78.6 and +53.3 ps, in functional mode (runs/make_signoff.rst); its worst hold is ``res_ready[1]`` at FF. By port group, on the views of c9dc38a (SIGNOFF OPEN with 27 items passed and only the parasitics row open; runs/column_budgets.rst), where the worst setup was ``res_ready[0]`` at SS:

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup / hold
     - Outputs, setup / hold
   * - SS
     - +12.7 / +88.5 ps
     - +102.1 / +97.2 ps
   * - TT
     - +128.4 / +54.4 ps
     - +193.6 / +65.5 ps
   * - FF
     - +191.5 / +37.2 ps
     - +237.2 / +46.7 ps

The worst output setup at SS was ``scan_out[22]``. In shift mode that run read setup +595.0, +576.1 and +566.9 ps at SS, TT and FF, and the same hold as in functional mode.

``make flat-timing`` times the block's final netlist three times under the column, with each copy's SPEF and the column's SPEF joined at each net that crosses a copy's edge (scripts/flat_spef.py). It runs func and shift at SS and FF, one corner a session, and judges the worst path over all path groups. A partially annotated driver fails the run. The worst slack inside the copies is printed for comparison only, since the block's sign-off judges it. On 6_final of lanes6_eco2 under the column built from it all four runs pass (runs/make_signoff.rst):

.. list-table::
   :header-rows: 1

   * - Item
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - column inputs, setup
     - +14.0 ps
     - +206.1 ps
     - +341.6 ps
     - +381.5 ps
   * - column inputs, hold
     - +120.9 ps
     - +51.8 ps
     - +111.0 ps
     - +45.6 ps
   * - column outputs, setup / hold
     - +62.7 / +114.8 ps
     - +219.6 / +59.2 ps
     - +5,675.1 / +132.3 ps
     - +5,804.7 / +65.4 ps
   * - pass-through u_plane0 to u_plane1, setup / hold
     - +452.3 / +150.4 ps
     - +638.7 / +65.4 ps
     - +9,543.3 / +150.4 ps
     - +9,729.7 / +65.4 ps
   * - pass-through u_plane1 to u_plane2, setup / hold
     - +444.5 / +172.6 ps
     - +635.2 / +77.3 ps
     - +9,535.5 / +172.6 ps
     - +9,726.2 / +77.3 ps

Inside the copies the worst paths are those of the block's sign-off run on the same database: setup +7.6 ps at SS (``u_plane2/u_decide/sum_low[30]``) and hold +8.9 ps at FF. ``FLAT_ESTIMATE = 1`` allows a run without SPEF and without trees, whose figures are estimates.

Reset and scan
--------------

``rst_n`` is asserted and released asynchronously and is sampled in each copy by a three-stage synchronizer. Its edges and the minimum pulse of three clock periods are given in the interface notes (Bergamot-RDO interface, section Reset). The column buffers it once in the west strip, with a BUFx12f because the net runs the column's height, and reaches each copy's ``rst_n`` pin. Both levels bound it by ``set_max_delay`` of 455 ps with ``-ignore_clock_latency`` and give it no hold check. In the column the bound counts from ``clk``'s edge at the port. In flat timing it holds with +341.6 ps at SS and +381.5 ps at FF, the column inputs' setup in shift mode above. After a shift the state is arbitrary, and a reset must follow before functional use.

All flops of a copy are scan flops. The chains are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains per copy
     - 8, ``scan_in[i]`` to ``scan_out[i]``
   * - Flops per chain, 6_final of lanes6_eco3
     - 1,984 (15,872 per copy)
   * - Chains of the column
     - 24, ``scan_in[8p+i]`` to ``scan_out[8p+i]`` for chain ``i`` of ``u_planep``
   * - Chain order and polarity
     - ``scan_chains.txt`` beside the database. ``make scan-shift`` on this database traces all eight chains as listed and none inverts.
   * - Shift
     - ``scan_en`` high, ``clk`` at 10 ns (100 MHz), with all clock gates open.
   * - Functional mode
     - ``scan_en`` low
   * - Test mode pin
     - none. ``scan_en`` is also the clock gates' test enable.

The ASAP7 scan flop has only an inverted output, and a chain of another database may invert. The synchronizer's first stage is directly followed by its second in its chain and does not end a chain.

``scan_en`` is buffered once in the column, by a BUFx12f. Sign-off and flat timing hold it at 0 in func and at 1 in shift and do not time a change of ``scan_en``. The block's flow gives it ten functional cycles so that repair sees its paths. Its setup arc in the views is 1,201.7 ps at SS, 812.6 ps at TT and 599.7 ps at FF (rise), so at SS a change of ``scan_en`` needs more than one functional cycle.

Reading the views
-----------------

The Liberty views are written one corner a session, from the block's SDC in flow mode, and calibrated to the block's STA (runs/compare_views.rst, section Calibrated views).

.. list-table::
   :header-rows: 1

   * - Item
     - What the views hold
   * - Derates
     - The block's 0.95 early and 1.05 late on cells and nets, and 0.90 and 1.10 on the SRAM arcs, are folded into the setup, hold and latency figures. A top derates the copies' clock-to-output arcs as cell delays, and the views expect 0.95 and 1.05 there, as constraints/rdo_column.sdc sets them. OpenSTA does not derate the timing checks or the latency arcs.
   * - SRAM figures
     - The SRAMs have typical-only Liberty views, hence the 10% SRAM derate. Figures at SS and FF that cross an SRAM are estimates.
   * - Clock to output
     - Each output has two ``rising_edge`` arcs of the cell's ``mode_definition (arrival)``, one in mode ``late`` (the latest arrival divided by 1.05) and one in mode ``early`` (the earliest divided by 0.95). OpenSTA, with no mode selected, times both and takes the later for setup and the earlier for hold. A tool that selects one mode, or merges arcs alike in type, reads only one of them.
   * - Output tables
     - Calibrated at the SDC's 10 fF plus the view pin's capacitance, which OpenSTA counts into the net.
   * - ``clk``
     - Written with no driving cell (``SDC_DRIVE_CLOCK = 0``) and no source latency, since ``write_timing_model`` would count both into the arcs.
   * - ``scan_en``
     - Left free. The views hold the arcs of both modes.
   * - Units
     - The Liberty files are in ps and fF. The hand-off SDC files are in ns and fF, have no ``set_units`` line, and must be read after ``set_cmd_units -time ns -capacitance fF`` (Bergamot-RDO hand-off set, section Where the files come from).

``make compare-views`` on the views of 6_final of lanes6_eco2 passes all items at SS, TT and FF within 0.00 ps, as it did on the views of c9dc38a: setup, hold, the latest and the earliest clock-to-output, the latency, and OpenSTA's reading of each view in a top of one copy. The earliest clock-to-output, which lay up to 33.5 ps late at SS in the earlier views, is fixed by the early arcs. The block's SDC puts a BUFx4 driving cell on ``clk``, which the hand-off SDC files carry and the views do not. Timing the copies in shift mode with the kit's Liberty files, rather than sign-off's, hides the D pin checks of the scan flops (Bergamot-RDO hand-off set, section Checks). The set has not been read by a tool other than OpenROAD and OpenSTA.

Views and targets
-----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make block-views``
     - ``build/views/bergamot_rdo.lef``, ``_ss.lib``, ``_tt.lib``, ``_ff.lib``, the netlist, the clock arrival and the power figure, from ``BLOCK_VIEW_STAGE`` (default ``6_final.odb``) in ``BLOCK_VIEW_RESULTS`` (default ``FINAL_RESULTS``, 6_final of lanes6_eco2)
   * - ``make compare-views``, ``compare-views-negative``
     - the views against the block's STA at each corner, and the negative case
   * - ``make check-twins``, ``check-twins-negative``
     - the twin rule on the LEF, and its negative case
   * - ``make scan-shift``, ``scan-shift-negative``
     - the chains traced and shifted in the gate netlist, and the negative case
   * - ``make column-floorplan`` to ``column-final``
     - the column's flow, from the column-synth netlist to GDS
   * - ``make flat-timing``, ``flat-timing-negative``
     - flat timing of the column in sta, and its negative case
   * - ``make handoff``
     - the hand-off set in ``build/handoff/bergamot_rdo`` with its MANIFEST (Bergamot-RDO hand-off set, section Targets)
   * - ``make handoff-check``, ``handoff-check-negative``
     - each file of the set held to its source and its check, and a tampered set (Bergamot-RDO hand-off set, section Checks)

Current views and hand-off set
------------------------------

The views and the hand-off set are current for 6_final of lanes6_eco2, the best routed database: ``make block-views`` wrote the views that the column and the comparison above read, and ``make handoff`` built the set from the same database and sign-off runs (Bergamot-RDO hand-off set, section Current set). The views and the set written earlier from lanes6_eco3 are superseded: that set's Liberty files carry one clock-to-output arc per output, whose earliest arrival lay up to 33.5 ps late at SS, so a top's hold check on them is optimistic.

Open items
----------

``signoff/pending`` lists one open row:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Row
     - What it records
     - What it means for integration
   * - ``rdo_column:parasitics`` (a ``tool:`` row)
     - Sign-off's parasitics check reads the 528 abutted pass-through nets between the copies as nets without parasitics at SS, TT and FF, while its routing check finds them connected. ``make check-twins`` stands in.
     - The nets have no wire by design, and a parasitics check at the chip will read them as this one does. Flat timing joins both copies' port nets at one node.
