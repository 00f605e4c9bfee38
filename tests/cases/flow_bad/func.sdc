source constraints/func.sdc

# An output left without its budget
unset_output_delay -clock clk_core [get_ports l2_gnt_valid]

# An exception on a port that does not exist
set_false_path -from [get_ports lnk_snp_abort]
