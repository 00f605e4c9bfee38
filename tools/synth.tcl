# OPTIONS FROM MAKE
set split [lsearch -exact $argv --]
set options [lrange $argv 0 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
set out_dir [dict get $options -out]
set sdc_file [dict get $options -sdc]
set top [dict get $options -top]
set thresholds [dict get $options -vt]
file mkdir $out_dir

# LIBRARIES
# Slow corner, the first threshold's view first so that the time unit is ps.
# The SRAM views come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt $thresholds {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib
read_liberty $libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
# Flops only where a scan twin exists (DFFHQNx1..x3 become SDFHx1..x3 after
# the floorplan). DFFHQx4, the falling-edge and the set/reset flops have none.
# Scan flops come from the scan step, and clock gates only from the source.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
    SDF*
}

# REGISTERS
# Registers keep their names and stored polarity, so that the RTL-to-layout
# check can pair them one to one. Registers that hold a constant from reset
# go: 410 bits, mostly the zero fields of the output messages, whose ports are
# tied low (runs/area_1_2.rst).
set_design_rules -same_polarity
set_register_policy keep
set_reset_inputs {rst_core_n rst_reg_n}
set_thread_count 4

# DESIGN AND CONSTRAINTS
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Logic is timed at the sign-off derate. At 10% it was sized up for slack
# that the placed paths did not need (runs/area_1_2.rst). The SRAMs keep 5%
# beyond theirs, because no repair shortens their read.
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.15 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# The clock gates of the source stay as placed, even where an enable turns
# out constant.
set clock_gates [get_cells -filter "ref_name =~ ICG*" *.u_icg]
set_dont_touch $clock_gates

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks > $out_dir/worst_path.txt
report_cell_usage > $out_dir/cell_usage.txt

set counts [dict create total 0 flops 0 clock_gates 0 macros 0 buffers 0 rvt 0 lvt 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    if {[string match fakeram* $master]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
    if {[string match DFF* $master] || [string match SDF* $master]} { dict incr counts flops }
    if {[string match ICG* $master]} { dict incr counts clock_gates }
    if {[string match fakeram* $master]} { dict incr counts macros }
    if {[string match BUF* $master] || [string match HB* $master]} { dict incr counts buffers }
    switch -glob $master {
        *_ASAP7_75t_R  { dict incr counts rvt }
        *_ASAP7_75t_L  { dict incr counts lvt }
        *_ASAP7_75t_SL { dict incr counts slvt }
    }
}
set summary [open $out_dir/cell_counts.txt w]
dict for {name value} $counts { puts $summary [format "%-12s %8d" $name $value] }
puts $summary [format "%-12s %8.1f" cell_um2 $cell_area]
puts $summary [format "%-12s %8.1f" macro_um2 $macro_area]
puts $summary [format "%-12s %8.1f" ideal_wns_ps [worst_slack -max]]
close $summary
