# A placed database with one fault for each check of scripts/check_spares.tcl
# but the group count: a group's NAND2 removed (mix), an OR2 input left open
# (ties), a spare flop's scan input left open (flop), a NOR2 no longer
# dont_touch (dont-touch), an inverter moved into a tag RAM's halo
# (keep-outs), and every cell of a group in the south band removed (reach).
source $::env(FLOW_DIR)/load.tcl
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Tie nets are freed for the edits and made dont_touch again at the end.
set tie_nets {}
foreach net [$block getNets] {
  if {[string match spare_g*_tie0 [$net getName]]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}

proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "spoil: no instance $name" }
  $inst setDoNotTouch 0
  return $inst
}
# mix
odb::dbInst_destroy [spare spare_g01_nand2x1_1]
# ties
set or2 [spare spare_g02_or2x2_1]
[$or2 findITerm A] disconnect
$or2 setDoNotTouch 1
# flop
[[spare spare_g03_sdfhx1_1] findITerm SI] disconnect
# dont-touch
spare spare_g04_nor2x1_1
# keep-outs
set tag [$block findInst {g_bank[0].u_tag_bank.u_ram.u_sram}]
set inverter [spare spare_g06_invx1_1]
$inverter setLocation [expr {[[$tag getBBox] xMin] - [ord::microns_to_dbu 1.0]}] [expr {[[$tag getBBox] yMin] + [ord::microns_to_dbu 5.4]}]
$inverter setDoNotTouch 1
# reach: group 8 lies in the south band of the grid's first line
foreach inst [$block getInsts] {
  if {[string match spare_g08_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $tie_nets {
  if {![string match spare_g08_* [$net getName]]} { $net setDoNotTouch 1 }
}
write_db $::env(BAD_DB)
