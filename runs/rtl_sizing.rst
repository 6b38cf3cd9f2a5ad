Sizing and lane count
=====================

The plan expected about 50,000 cells. The first synthesis of the whole block (run lanes6, a59bc7c, ``SYNTH_ARGS = -noabc``, LVT, RVT and SLVT offered) gave 138,902 cells and 18,649 um2, of which 2,068 um2 is SRAM::

   138902 1.86E+04 bergamot_rdo
    49479 6.08E+03 rdo_dct_path$bergamot_rdo.u_dct_path
    26859 2.81E+03 rdo_rate_est$bergamot_rdo.u_rate_est
    18910 2.33E+03 rdo_decide$bergamot_rdo.u_decide
    12927  1584.89 rdo_config$bergamot_rdo.u_config

The DCT path carries the row and column transforms, four quantizer, dequantizer and squarer lanes and 2,048 transpose flops. The arithmetic is what the specification fixes at four samples per cycle, so nothing was cut.

``make lanes-count`` then synthesized the block at 4, 5, 6 and 8 lanes on 3fbbc9c, with synthesis mapped to LVT only:

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Area (um2)
   * - 4
     - 123,549
     - 17,400
   * - 5
     - 125,948
     - 17,700
   * - 6
     - 126,442
     - 17,700
   * - 8
     - 130,841
     - 18,300

Four and five lanes cannot meet 17.5 cycles per candidate at the workload's 14.9% both-path share (their limits are 9% and 15%), and eight is further from 50,000 than six, so ``LANES`` stays 6 and the planned size is corrected to about 126,000 cells. Whether the estimator loop closes at six lanes rests on the placed timing, which is not yet in.

The ci run of the same netlist sized the outline at 232.9 x 155.3 um for 51.94% utilization (16,674 um2 of cells with 14,010 scan flops, 2,107 um2 of SRAM). Its repair at the floorplan stage, without wires, started from a worst slack of -141 ps on the decision unit's lambda-times-rate product (``u_decide/product[1][28]``).
