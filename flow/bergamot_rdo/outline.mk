# OUTLINE AT RTL FREEZE
# Fixed at RTL freeze from the plan's rule (1.5 times as wide as tall, 52%
# of the core for standard cells with scan flops and SRAMs). The figures
# are what scripts/outline.tcl computed from the synthesis of ffcd367;
# 'make outline-check' computes them again from the current netlist.
export CORE_AREA = 1.080 1.080 238.410 159.300
export DIE_AREA = 0 0 239.490 160.380
export BLOCK_OUTLINE_UTILIZATION = 52.01
