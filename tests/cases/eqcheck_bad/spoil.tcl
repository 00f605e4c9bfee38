source $::env(FLOW_DIR)/load.tcl
read_db $::env(NETLIST_DB)

# The register-port acknowledge gains an inverter, as a stitching slip that
# touched a functional net would leave it.
set block [ord::get_db_block]
set port [$block findBTerm reg_ack]
set driven [$port getNet]
set inverted [odb::dbNet_create $block reg_ack_inverted]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] reg_ack_inverter]
[$inverter findITerm A] connect $driven
[$inverter findITerm Y] connect $inverted
$port disconnect
$port connect $inverted

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
