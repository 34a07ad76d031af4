# Wire parasitics of the layout stages, once a design is loaded

# The platform gives M8 and M9 no resistance, which stops drop analysis over the top straps, so they take the
# extraction rules' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
