source $::env(FLOW_DIR)/settings.tcl
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $thread_count}]

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$tag_master.lef
read_lef $platform_dir/lef/$buffer_master.lef

# SLOW AND FAST CORNERS
# Setup is repaired at the slow corner and hold at both. The SRAMs have one
# typical view, which serves both corners under its own derate in the SDC.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib*]] 0]
    }
    read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_*.lib] 0]
  }
  read_liberty -corner $corner $lib_dir/$tag_master.lib
  read_liberty -corner $corner $lib_dir/$buffer_master.lib
}
