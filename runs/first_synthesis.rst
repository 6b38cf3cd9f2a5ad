First synthesis of the block
============================

The first full RTL was synthesized (commit a59bc7c with the edits that followed it in the working tree) on ASAP7 at the slow corner, with the flow's settings: LVT only, no adder map, ``-noabc`` in the coarse script, hierarchy kept down to the smallest module. The four lane counts were taken in one run from one state of the RTL (``make lanes-count``).

.. list-table:: Cells by lane count
   :header-rows: 1

   * - LANES
     - Cells
     - Area with SRAMs (um2)
   * - 4
     - 123,549
     - 17,356
   * - 5
     - 125,948
     - 17,683
   * - 6
     - 126,442
     - 17,717
   * - 8
     - 130,841
     - 18,259

The later layout run at ``LANES = 6`` read the RTL some 30 minutes on and gave 128,214 cells. Its units:

.. list-table:: Cells by unit at LANES = 6
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``rdo_dct_path``
     - 52,408
     - 6,420
   * - ``rdo_decide``
     - 20,784
     - 2,530
   * - ``rdo_ts_path``
     - 20,316
     - 2,440
   * - ``rdo_rate_est``
     - 20,264
     - 2,380
   * - ``rdo_stats``
     - 5,112
     - 672
   * - ``rdo_config``
     - 5,034
     - 797
   * - ``rdo_tile_buf`` (logic)
     - 2,250
     - 298
   * - ``rdo_input``
     - 1,458
     - 204
   * - ``rdo_passthru``
     - 528
     - 96

The block is about 2.5 times the planned 50,000 cells, and the lane count moves it by only 6% from four to eight lanes. The DCT path alone is larger than the planned block. The plan's rule (nothing padded or cut, the planned size corrected) then applies, and the outline grows with it.

Outline
-------

``scripts/outline.tcl`` sizes the core from the synthesized netlist with each of the 13,879 flops counted as its scan flop: 16,860 um2 of cells and 2,107 um2 of SRAM at 52% give a core of 234.09 x 156.06 um (51.9%), against the planned 158 x 105 um.
