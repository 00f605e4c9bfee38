source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# FLOP SWAP
# Each plain flop is rebuilt as its scan twin under the same name, with D, CLK
# and QN on the same nets and SE on the scan enable. SI stays open until the
# chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan_swap_pattern [$master getName] -> drive flavor]} {
    continue
  }
  set twin [$db findMaster [format $scan_twin_format $drive $flavor]]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# LEFTOVER FLOPS
set leftover {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend leftover "[$inst getName] ($master)"
  }
}
puts "scan: $swapped flops swapped to their scan twins"
if {[llength $leftover] > 0} {
  error "[llength $leftover] flops or latches have no scan twin: [lrange $leftover 0 9]"
}

write_db $::env(RESULTS_DIR)/3_scan.odb
