source $::env(FLOW_DIR)/settings.tcl

# Signals allowed onto the power layers
set signal_layer_max M8
