source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Clock wires mostly run on M5.
set_wire_rc -clock -layer M5
