source $::env(FLOW_DIR)/load.tcl
read_db $::env(NETLIST_DB)

# Taps, fill and decap have no function and no timing view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
