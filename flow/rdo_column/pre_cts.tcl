# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The column's tree runs on
# M5 and M6, which have far less.
set_wire_rc -clock -layers {M5 M6}
