# Resistance of the mesh layers

# The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021), so take the extraction
# rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
