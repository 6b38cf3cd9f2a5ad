Column port budgets
===================

The column's port budgets count from the virtual clock ``clk_copies``. The integration notes (section Port budgets) said that its source latency held only the insertion inside a copy, and that the column's own clock distribution had not been added yet. That distribution runs from the ``clk`` port through the tree and the BUFx16f beside each copy's ``clk`` pin. If it were missing, the column's input setup and output hold would be timed optimistic by that much. This record checks what the latency holds at each corner, compares it with flat timing, and runs the column's sign-off again on the views of c9dc38a, which had replaced the earlier views of the same block database in the meantime.

The column is the one built again at 90c33ec, whose copies are 6_final of lanes6_eco3. It was not built again for this record. The earlier views, called here the views of 1709b4a, were written from the same database for that commit, and the column's previous sign-off read them. The views of c9dc38a carry an early and a late clock-to-output arc for each output.

The budget clock
----------------

The sentence in the notes was stale. Since 5c487ab, rdo_column.sdc adds the mean arrival at the three copies' ``clk`` pins to the insertion from the arrival file once the tree is built, and only when the column has no registers of its own to measure. Sign-off builds the tree, loads one corner a session and names its role, so that branch runs at every corner on the routed column with its extracted parasitics. The constraints that sign-off recorded show the sum, the same on both views:

::

    timing/func/SS/effective.sdc: set_clock_latency -source 0.410622 [get_clocks {clk_copies}]
    timing/func/TT/effective.sdc: set_clock_latency -source 0.326476 [get_clocks {clk_copies}]
    timing/func/FF/effective.sdc: set_clock_latency -source 0.281639 [get_clocks {clk_copies}]

Sign-off's own layout, parasitics and libraries were read in an openroad session for each corner, using a short script outside the repository. Each session sourced the SDC the way sign-off does and printed the pins' arrivals. Each pin's figure is midway between its early and late arrival. Flat timing has the copies' registers in its netlist and measures their mean arrival directly. It lands within 2.2 ps of sign-off's latency.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion inside a copy (arrival file)
     - Pin arrival, u_plane0 / u_plane1 / u_plane2
     - Column distribution (mean)
     - ``clk_copies`` latency in sign-off
     - Flat mean register arrival, u_plane0 / u_plane1 / u_plane2
   * - SS
     - 263.7 ps
     - 137.2 / 151.9 / 151.8 ps
     - 146.9 ps
     - 410.6 ps
     - 408.4 ps (398.6 / 413.4 / 413.3)
   * - TT
     - 216.0 ps
     - 103.8 / 113.9 / 113.8 ps
     - 110.5 ps
     - 326.5 ps
     - not run
   * - FF
     - 191.7 ps
     - 85.0 / 92.5 / 92.4 ps
     - 89.9 ps
     - 281.6 ps
     - 280.2 ps (275.2 / 282.7 / 282.6)

The SDC stays as it is, because adding the distribution again would count it twice. The column's flow reads nothing that has changed, so the column was not built again.

To show what a missing distribution would cost, the same sessions on the views of c9dc38a set the latency back to the insertion alone and timed the column's ports again. Input setup and output hold then read optimistic by the distribution, and input hold fails at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Item
     - Insertion only (trial)
     - Passing block run, views of 1709b4a
     - Passing block run, views of c9dc38a
   * - SS
     - input setup / hold
     - +159.6 / -58.4 ps
     - +12.7 / +88.5 ps
     - +12.7 / +88.5 ps
   * - SS
     - output setup / hold
     - -44.9 / +244.2 ps
     - +46.2 / +120.6 ps
     - +102.1 / +97.2 ps
   * - TT
     - input setup / hold
     - +238.9 / -56.0 ps
     - +128.4 / +54.4 ps
     - +128.4 / +54.4 ps
   * - TT
     - output setup / hold
     - +83.1 / +175.9 ps
     - +156.9 / +83.0 ps
     - +193.6 / +65.5 ps
   * - FF
     - input setup / hold
     - +281.4 / -52.7 ps
     - +191.5 / +37.2 ps
     - +191.5 / +37.2 ps
   * - FF
     - output setup / hold
     - +147.3 / +136.7 ps
     - +215.8 / +59.9 ps
     - +237.2 / +46.7 ps

The worst input is ``res_ready[0]`` for setup and ``res_ready[1]`` for hold at every corner. On the views of 1709b4a the worst output setup at SS was ``pt_out_data[233]``, whose view gave 561.6 ps from the copy's ``clk`` pin to the copy's pin. Flat timing reached the same pin about 87 ps sooner and read +102.9 ps for that port. On the views of c9dc38a the worst output setup at SS is ``scan_out[22]`` at +102.1 ps, and flat timing reads +102.0 ps for it. The output hold figures also agree with flat timing within 1 ps at SS and FF.

Sign-off
--------

``signoff run signoff/rdo_column.toml -j 6 --record --out build/signoff/rdo_column`` on the views of c9dc38a took 44 minutes, nearly all of it in drc::

    PASS  slack        24 of 24 items passed, 18 s
    PASS  ir           2 of 2 items passed, 146 s
    PASS  drc          3 of 3 items passed, 2633 s
    SIGNOFF OPEN rdo_column (not signed off): 27 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, faults, record

The run gave setup +12.7 ps (``res_ready[0]`` at SS), hold +37.2 ps (``res_ready[1]`` at FF) and power 222.7 mW. These are the previous run's figures, because the input ports bind both. ``--record`` wrote its 13 figures to runs/signoff.csv, which did not change. The parasitics tool: row was tried again in this run. It reads the same 528 abutted pass-through nets at SS, TT and FF, and its row says so. The previous run's report and timing reports are kept in build/signoff/rdo_column_s10b.

Flat timing judged one path group
---------------------------------

Flat timing read the column inputs' setup at +340.8 ps at SS, and sign-off read +12.7 ps. The 340.8 ps path is the ``rst_n`` bound. ``find_timing_paths`` gives one path for each path group in the order of the groups, and flat_timing.tcl judged the first one. For the column's inputs that is the ``path delay`` group of the ``rst_n`` bound. ``res_ready``'s setup in the ``clk`` group was written to the report but never judged. The same run's report holds it:

::

    Startpoint: res_ready[0] (input port clocked by clk_copies)
    Endpoint: u_plane0/u_tile_buf/res_data[20]$_DFFE_PP_
                   408.4  408.4   clock network delay (ideal)
                           17.5   slack (MET)

Each item of flat_timing.tcl now takes the worst path of all groups. The note of the worst slack inside the copies already did, and it now shares the same procedure. The old and the new script ran once each on a bad input, in func at SS. The input was the column's SDC with ``res_ready``'s largest input delay raised to 500 ps, 45 ps over its budget:

::

    old: PASS setup func slow column inputs: slack 340.8 ps
    old: note: worst setup slack anywhere -27.5 ps (u_plane0/u_tile_buf/res_data[20]$_DFFE_PP_/D)
    old: PASS flat_timing: func at slow
    new: FAIL setup func slow column inputs: slack -27.5 ps
    new: FAIL flat_timing: 1 checks in func at slow

That case was run by hand and is not a make target. Flat timing does not read the views, so its figures hold for both. ``make flat-timing`` before and after the change:

.. list-table::
   :header-rows: 1

   * - Item
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - column inputs setup, before
     - +340.8 ps
     - +381.3 ps
     - +340.8 ps
     - +381.3 ps
   * - column inputs setup, after
     - +17.5 ps
     - +193.8 ps
     - +340.8 ps
     - +381.3 ps
   * - column inputs hold
     - +84.0 ps
     - +35.6 ps
     - +77.5 ps
     - +31.9 ps
   * - column outputs setup / hold
     - +102.0 / +96.2 ps
     - +237.0 / +46.0 ps
     - +5,601.4 / +102.6 ps
     - +5,779.3 / +49.7 ps
   * - pass-through setup, worse pair
     - +389.8 ps
     - +617.8 ps
     - +9,480.8 ps
     - +9,708.8 ps
   * - pass-through hold, worse pair
     - +125.9 ps
     - +59.4 ps
     - +125.9 ps
     - +59.4 ps

Every item passes in all four runs, both before and after the change. Only the column inputs' setup in func moved. In shift the ``rst_n`` bound is the worst path, because ``res_ready`` has 4 ns there. Flat timing reads ``res_ready[0]``'s setup at SS 4.8 ps better than sign-off does on the views. The worst paths inside the copies have not changed: setup +3.0 ps at SS (``u_plane2/u_decide/copy_dct[1]``) and hold +7.1 ps at FF (``u_plane0/u_decide/entry_dct_lower[3][2]``), as in the block's sign-off. ``make flat-timing-negative`` passes its three cases with the changed script.

Power grid shares
-----------------

The requirements give each rail 2% of static drop, 0.5% for the block and 1.5% for the column. Both levels' sign-off runs meet their shares:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block, sign-off of 6_final of lanes6_eco3
     - Column, sign-off on the views of c9dc38a
     - Both levels
   * - VDD
     - 0.28% (1.98 mV)
     - 0.69% (4.80 mV)
     - 0.97%
   * - VSS
     - 0.29% (2.06 mV)
     - 0.41% (2.89 mV)
     - 0.71%

From the column's sign-off report, the same as in the run on the views of 1709b4a::

    drop/VDD  0.68514 % (at most 1.5), 4.8 mV at u_plane1 (128.044, 249.21)
    drop/VSS  0.41343 % (at most 1.5), 2.89 mV at u_plane0 (127.02, 409.59)
    static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 24 pin shapes on M9

The column's run gives each copy the block's sign-off power, 73.76 mW, which makes 221.3 mW of the column's 222.7 mW. The column's own final report still gives each copy the vectorless figure from the views, 439 mW at TT, and feeds the grid at bumps. It reads 4.98% on VDD and 2.91% on VSS. The integration notes now quote the sign-off figures in place of the interim views' 6.5% and 5.5%.

What was run and what was not
-----------------------------

- Run: the STA sessions on sign-off's layout at SS, TT and FF on both views, and the trial with the insertion alone on each. The flat mean arrival at SS and FF.
- Run: ``make flat-timing`` before and after the change to flat_timing.tcl, about 23 minutes each on one thread, and ``make flat-timing-negative`` after it. The bad-input case, once with each script.
- Run: the column's sign-off on the views of c9dc38a.
- Not run: ``make column-final``. The flow reads the views for its repairs, and it repaired the column against the views of 1709b4a. Sign-off on the new views passes the slack check with the same input figures, so the column was not built again.
- Not run: flat timing at TT, which the target does not run.
- The worst slacks inside the copies rest on the SRAMs' typical-only views with a 10% derate, and they are estimates.
