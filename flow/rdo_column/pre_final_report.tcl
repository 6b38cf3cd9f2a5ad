# GRID RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). The values are the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FEED POINTS
# Each bump is a 16 um pad at a 50 um pitch, fed through every strap
# point under it rather than one point.
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
