source $::env(FLOW_DIR)/load.tcl
read_db $::env(NETLIST_DB)

# The last flop of chain 4 loses its scan input, so the chain is open there.
set record [open $::env(CHAINS_FILE) r]
foreach line [lrange [split [read $record] "\n"] 1 end] {
  if {[lindex [split $line "\t"] 0] eq "4"} { set last [lindex [split $line "\t"] 5] }
}
close $record
set flop [[ord::get_db_block] findInst [string map {\\ {}} $last]]
[$flop findITerm SI] disconnect

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
