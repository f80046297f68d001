# Final report preparation

# The platform gives M8 and M9 no resistance, which stops the grid's drop analysis. These are the
# resistances of the kit's extraction rules, with M7's capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
