Bergamot-RDO integration notes
==============================

The column ``rdo_column`` stacks three hardened copies of ``bergamot_rdo``, one per color plane, with no gap between them. ``u_plane0`` is the northernmost copy and ``u_plane2`` the southernmost. Every copy is placed R0, so each ``pt_out`` pin of a copy lies on the ``pt_in`` pin of the copy below it and the 264-bit pass-through connects by abutment, without a wire. The column adds only port buffers, the clock and reset distribution and the M8 and M9 chip grid.

Floorplan
---------

The column is built from the block's hand-off abstract. Its outline is derived from the LEF's ``SIZE`` every time the flow runs (``make column-outline``), because the block's outline may still change before it is frozen.

- The copies sit in one stack, flush with each other.
- A strip of 8.64 um surrounds the stack on every side. It holds the port buffers of that edge, and the west strip also holds the clock tree and the reset buffer.
- 8.64 um is the least common multiple of the row height (0.27 um), the site width (0.054 um) and the track pitches of M1 to M9 (0.036, 0.048, 0.064 and 0.08 um). With it, ``u_plane2`` lies on the column's track grid on every layer and every copy lies on it for the vertical layers.
- The core stops one row (0.27 um) short of the die at the north and south edges, so that the outermost rails lie inside the die and keep their vias. The copies are placed from the die's corner.

With the abstract of the block's first placement (die 236.25 x 158.22 um) this gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Column die
     - 253.53 x 491.94 um
   * - ``u_plane2`` origin
     - (8.64, 8.64) um
   * - ``u_plane1`` origin
     - (8.64, 166.86) um
   * - ``u_plane0`` origin
     - (8.64, 325.08) um
   * - Port buffers (BUFx4), west / east / north / south
     - 344 / 309 / 264 / 264

The copy height (158.22 um) is not a multiple of the M4 and M6 pitches, so the horizontal pins of ``u_plane1`` and ``u_plane0`` lie 12 and 24 nm off the column's base tracks. The column therefore adds each copy's own M4 and M6 track patterns, derived from the copy height and the strip, and its west and east pins sit on the copy's track. Without them the router found no access point on two copies' ``clk`` pins. A block height that is a multiple of 8.64 um would put every copy on the base tracks and is worth choosing when the outline is frozen.

Abutment
--------

Abutment relies on the block's twin rule. Every north pin has a south twin on the same layer, at the same x and with the same width. ``make check-twins`` holds the block's LEF to that rule (``scripts/check_twins.tcl``), and ``make check-twins-negative`` shows that it rejects a LEF in which one pin was moved (``tests/cases/twins_moved_pin.lef``).

Pins
----

Each column pin faces the copy pin that it serves, on the copy pin's layer and at its offset along the edge:

- West ports (input link, ``in_ready``, scan) are on the west edge opposite their copy's pin.
- East ports (records, residual link, ``res_ready``) are on the east edge opposite their copy's pin.
- ``pt_in_data`` and ``pt_in_side`` are on the north edge above ``u_plane0``, and ``pt_out_data`` and ``pt_out_side`` on the south edge below ``u_plane2``, at the x of the copies' pins. The column therefore keeps the twin rule, and two columns could abut as the copies do.
- ``clk``, ``rst_n`` and ``scan_en`` feed all three copies and are placed opposite ``u_plane1``.

The pin script finds each copy pin by following the port's net through its buffer, so it needs no list of names.

Clock and reset
---------------

``clk`` enters unbuffered and the flow builds the column's tree in the west strip, with the three copies' ``clk`` pins as its only sinks. Skew between those three pins adds directly to the hold and setup of the pass-through between copies, since the launching and capturing registers sit in neighboring copies. The tree is built with the wire RC of M5 and M6. After the tree, each copy's ``clk`` pin gets a BUFx16f of its own in the west strip, 3 um from the pin (flow/rdo_column/post_cts.tcl): the tree builder leaves its leaf buffers where the tree balances, and one column had a leaf 80 um from its pin over M3 driving the copy's 26.5 fF port wire, which gave 85 ps of wire delay and 260 ps of slew at the copy's first clock buffer at FF in flat timing.

The tree builder sizes the tree for the load that the block's Liberty gives at ``clk``. A view written before the block's own tree exists gives the whole flop load (3,096 fF at 3_place), and the column's tree then reaches the copies 7.4 to 8.2 ns late. Only a view of a block with its tree built is meaningful for the column's clock.

``rst_n`` is buffered once in the west strip and reaches each copy's reset synchronizer. It is bounded by ``set_max_delay`` of 455 ps from ``clk``'s edge at the port, with ``-ignore_clock_latency``, and has no hold check. Its input delay counts from ``clk``, not from ``clk_copies``, whose source latency (the copies' mean register arrival) the option does not remove.

Power
-----

The chip grid runs over the whole column on M8 (horizontal) and M9 (vertical) and joins each copy's M7 supply straps from M8. The strips get their own rails and straps, which the grid generator leaves out over the copies.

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

The via arrays from M6 to M7 use a cut pitch of 0.34 by 0.08 um, and those from M8 to M9 a cut pitch of 0.114 um, because the stock arrays break the kit's cut spacing rules there.

The column is fed at bump feed points on M9. Each bump is a 16 um pad at a pitch of 50 um along the straps and counts as every strap point under its pad, not as one point. The drop analysis in the final report needs two inputs that the kit and the views do not give. M8 and M9 get the extraction rules' sheet resistances (8.4e-3 and 8.9e-3) by ``set_layer_rc``. Each copy draws the power that ``make block-views`` writes (``build/views/bergamot_rdo_power.tcl``), which is a vectorless figure at the typical corner (439 mW from 6_final of lanes6_eco3). With it, the final report of the column built again at 90c33ec reads 4.98% on VDD and 2.91% on VSS. It shows that the grid is joined, but it is not the figure held to the share.

The requirements split 2% of static drop per rail between the levels, 0.5% to the block and 1.5% to the column. Sign-off's ir check feeds each rail at the design's own pins, the block's M7 pin shapes and the column's 24 M9 pin shapes, and gives each copy in the column the power of the block's own sign-off run (73.8 mW). The signed-off runs read:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block, sign-off of 6_final of lanes6_eco3 (SIGNOFF PASS)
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

Each level stays inside its own share, so the strap widths above stand.

Port budgets
------------

The column has no registers, so its port delays count from the copies' mean register arrival. The column's SDC states that arrival as the source latency of the virtual clock ``clk_copies``, which has two parts:

- the insertion inside a copy, from its ``clk`` pin to the mean of its registers. ``make block-views`` writes it from the block's database at each corner (``build/views/bergamot_rdo_arrival_CORNER.tcl``).
- the column's own distribution, from its ``clk`` port through the tree and the BUFx16f beside each copy's pin to the copies' ``clk`` pins. Once the tree is built, the SDC measures it in the session that reads it, as the mean of the early and late arrivals at the three pins.

Sign-off reads the SDC once for each corner, on the routed column and its extracted parasitics, so each corner takes its own insertion and its own distribution. Flat timing has the copies' registers in its netlist and measures their mean arrival directly. The column's flow loads two corners at once, so after its clock tree it counts the port delays from ``u_plane1``'s ``clk`` pin, which each corner times with its own delays, plus the slow corner's insertion for setup and the fast corner's for hold.

The latencies below come from the column's sign-off on the views of c9dc38a. The column is the one built again at 90c33ec, and its copies are 6_final of lanes6_eco3. The run on the earlier views read the same latencies, and flat timing of the same two databases agrees with them within 2.2 ps. ``u_plane0``'s pin is the earliest of the three, at 137.2 ps at SS against 151.9 ps for the other two.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion inside a copy
     - Column distribution
     - ``clk_copies`` latency in sign-off
     - Mean register arrival in flat timing
   * - SS
     - 263.7 ps
     - 146.9 ps
     - 410.6 ps
     - 408.4 ps
   * - TT
     - 216.0 ps
     - 110.5 ps
     - 326.5 ps
     - not run
   * - FF
     - 191.7 ps
     - 89.9 ps
     - 281.6 ps
     - 280.2 ps

The budgets, counted from that latency, are these:

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional mode
     - Shift mode
   * - West inputs and outputs
     - 455 ps
     - 4.0 ns
   * - East inputs
     - 455 ps
     - 4.0 ns
   * - East outputs
     - 410 ps
     - 4.0 ns
   * - North inputs, south outputs
     - 455 ps
     - 4.0 ns

Without the distribution, the column's input setup and output hold would read optimistic by the figures above, and its input hold would fail by 52.7 to 58.4 ps at every corner (run record Column port budgets).

Views and targets
-----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make block-views``
     - ``build/views/bergamot_rdo.lef``, ``_ss.lib``, ``_tt.lib``, ``_ff.lib``, the netlist, the clock arrival and the power figure, from ``BLOCK_VIEW_STAGE`` (default ``6_final.odb``) in ``BLOCK_VIEW_RESULTS``
   * - ``make check-twins``, ``check-twins-negative``
     - the twin rule on the LEF, and its negative case
   * - ``make column-floorplan`` to ``column-final``
     - the column's flow, from the column-synth netlist to GDS
   * - ``make flat-timing``, ``flat-timing-negative``
     - flat timing of the column in sta, and its negative case

Every Liberty view is written in a session of its own, from the block's SDC with no driving cell on ``clk`` (``SDC_DRIVE_CLOCK = 0``). With several corners loaded, every view takes the slow corner's clock-to-output, and a driving cell on ``clk`` puts its delay into every arc. ``scan_en`` is left free, so the views hold the arcs of both modes.

Flat timing
-----------

``make flat-timing`` reads the block's final netlist three times through the column's netlist, each copy's SPEF under its instance path and the column's own SPEF, joined first by scripts/flat_spef.py with the copies' sides of every net that crosses a copy's edge (OpenSTA keeps one parasitic network a net, so the column's file alone would drop the copy's port wire). A partially annotated driver fails the run. It runs each mode (func, shift) at the slow and the fast corner, one corner a session, with the column's SDC and the block's 10% derate on the SRAMs. It reports setup and hold across the pass-through from ``u_plane0`` to ``u_plane1`` and from ``u_plane1`` to ``u_plane2``, from the column's inputs and to its outputs, each as the worst path of all its path groups (``clk``, ``clk_copies`` and the bound on ``rst_n``), and fails on a negative slack or a file that it cannot read. The worst slack inside the copies is printed for comparison only, because the block's own sign-off judges it. ``FLAT_ESTIMATE = 1`` allows a run without SPEF and without trees, with ideal clocks, and its figures are estimates.
