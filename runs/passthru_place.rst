Pass-through placement
======================

The specification (Floorplan) puts the 264 pass-through registers in the gap between the two SRAM sets. Global placement had no guide for them, and every routed pass left 62 to 70 outside the gap (67 on lanes6), so check_floorplan.srams stayed listed as pending. A region over the gap was tried in the second pass and stopped detailed placement (DPL-0036): global placement had put 34 port buffers of the north and south pins in the gap, outside the region's group, and the detailed placer keeps every cell outside a group out of a region.

The flow inserts the port buffers in the global placement step itself, between its PRE_GLOBAL_PLACE hook and ``global_placement``, with ``remove_buffers`` (timing-driven mode) and ``buffer_ports`` before it and no hook in between. flow/bergamot_rdo/passthru_place.tcl therefore runs as the PRE_GLOBAL_PLACE hook and inserts the 528 port buffers of the pass-through itself (BUFx2_ASAP7_75t_L, the cell that ``buffer_ports`` gives the other ports). It traces each north port to its register's D and each south port back through the inverter to the same register's QN, then places and fixes the 792 cells in three bands across the gap, in bit order under the twin pins: input buffers in the five rows below the north halo, output buffers in the five rows above the south halo, registers in 23 rows around the middle. Each band is filled to half, in columns of consecutive bits, and each cell takes the nearest free sites to its pin's x in its row, clear of tap cells, halos, hard blockages and vertical supply shapes on M1 and M2 (there are none). Each port net then crosses one SRAM set only, about 45 um.

The port nets are marked do-not-touch, because ``buffer_ports`` would otherwise give the 264 south ports a second buffer (tried: 367 output buffers instead of 103). ``remove_buffers`` keeps the fixed port buffers (tried: 528 kept). The buffers themselves are not marked, since ``global_connect`` skips a do-not-touch cell (ODB-0383) and the flow's hooks run it again after repair.

Run: variant dev_pt at e217a01, from the floorplan databases of lanes6 (copied; lanes6 itself not touched), the flow's placement steps 3_1 to 3_5 on 4 threads with ``PRE_GLOBAL_PLACE_TCL`` set on the command line, then ``make check-floorplan BLOCK_VARIANT=dev_pt`` on 3_place. The hook took 5 s and global placement 17:44.

::

   passthru_place: 264 registers traced, 528 port buffers inserted
   passthru_place: registers in 23 rows from y 76.950, input buffers in 5 rows, output buffers in 5 rows, pins x 205.392 to 237.420
   [INFO RSZ-0027] Inserted 100 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 103 BUFx2_ASAP7_75t_L output buffers.
   PASS srams: four SRAMs R0 with pins west, flush north-east and south-east, channels 10.0 um, keep-outs clear, 264 pass-through registers with 0 outside the gap

All five floorplan checks pass on dev_pt's 3_place. The 792 fixed cells are where the hook put them at 3_3 and at 3_place, none resized, and ``check_placement -verbose`` reports nothing. Timing from flow/bergamot_rdo/passthru_timing.tcl (func constraints, slow corner, placement parasitics, ideal clocks), the lanes6 figures read from its 3_place in the same way:

.. list-table::
   :header-rows: 1

   * - 3_place
     - lanes6
     - dev_pt
   * - pass-through registers outside the gap
     - 67
     - 0
   * - north ports to registers, setup
     - +244.8 ps
     - +322.3 ps
   * - registers to south ports, setup
     - +172.5 ps
     - +224.7 ps
   * - north ports to registers, hold
     - +31.5 ps
     - +48.3 ps
   * - registers to south ports, hold
     - +104.0 ps
     - +143.7 ps
   * - whole block, setup before repair
     - -130.4 ps, TNS -48.3 ns
     - -133.9 ps, TNS -50.1 ns
   * - port buffers (flow's and the hook's)
     - 731
     - 731
   * - HPWL after detailed placement
     - 593,323.7 um
     - 587,899.0 um

No path to or from the pass-through registers fails at either end. The block's worst setup slack is 3.5 ps lower; the worst path was not traced, and no repair ran on this placement.

Negative cases on dev_pt's 3_place: ``make check-floorplan-negative`` still detects the moved twin pin, and tests/cases/floorplan_register_outside.tcl, which moves the registers of fourteen bits 40 um west, makes the check fail with ``FAIL srams: 14 pass-through registers lie outside the gap between the SRAM sets``. The rule is unchanged and still lets 13 registers (one in twenty) lie outside. The case has no make target of its own; it ran through ``make flow-script SCRIPT=scripts/check_floorplan.tcl CHECK_FLOORPLAN_CASE=...``.

Not checked: the clock tree, routing and the ECO rounds on this placement. Whether the resizer sizes a fixed cell in later repair (it did not at 3_4) is open; a larger cell could not be moved and would overlap its neighbour. The port nets carry do-not-touch into every later stage, so repair leaves them alone; whether antenna repair does too was not checked. The check on lanes6's 3_place for the table ran in dev_pt's directory and also failed its scan item, since the chain list there is dev_pt's.
