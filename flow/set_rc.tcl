# Layer parasitics: the platform's for M1 to M7, and M8 and M9 from the extraction rules

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the power layers no resistance, which stops the grid's drop analysis.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
