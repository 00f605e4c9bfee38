source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$tag_master.lef
read_lef $platform_dir/lef/$buffer_master.lef

foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_*.lib] 0]
}
read_liberty $lib_dir/$tag_master.lib
read_liberty $lib_dir/$buffer_master.lib
