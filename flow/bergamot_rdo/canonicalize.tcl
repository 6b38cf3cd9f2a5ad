# REGISTER ARRAYS TO WORDS
# Synthesis widens an array whose write ports are all wide (coefficient,
# 8 x 17 bits, becomes 2 x 68) and then names the flops of RTL word 4
# coefficient[1][*]. Sign-off's rtl check pairs registers by name, so the
# arrays are mapped here, while each word still has its RTL name.
memory_collect
memory_map
