set view $::env(MODEL_VIEW)
set top $::env(HANDOFF_TOP)
set output $::env(MODEL_DUMP)

# LIBRARIES AND NETLIST
# The block is read with the libraries that the hand-off session of its
# corner reads, and the model with the SRAM views, which the SDC's derates
# name. The first library sets the SDC's units, so the model comes before
# the SRAM views, whose units differ.
#
# The timer drops a clock gate's unconditioned clock arc once one of its
# conditional arcs holds, and the kit's conditional arcs carry only the
# falling edge: with scan_en at 1 no rising edge would pass the gates, and
# their registers would go untimed. The sequential libraries are therefore
# read from copies without those conditional arcs (MODEL_SEQUENTIAL_DIR).
source $::env(FLOW_DIR)/settings.tcl
if {$view eq "block"} {
  set process $::env(MODEL_PROCESS)
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib*]] 0]
    }
    read_liberty [lindex [glob $::env(MODEL_SEQUENTIAL_DIR)/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_*.lib] 0]
  }
  read_liberty $lib_dir/$tag_master.lib
  read_liberty $lib_dir/$buffer_master.lib
  read_verilog $::env(MODEL_NETLIST)
  link_design $top
  read_spef $::env(MODEL_SPEF)
} else {
  read_liberty $::env(MODEL_LIBERTY)
  read_liberty $lib_dir/$tag_master.lib
  read_liberty $lib_dir/$buffer_master.lib
  read_verilog $::env(MODEL_WRAPPER)
  link_design ${top}_wrapper
}

# CONSTRAINTS
# The port delays count from the edge at the clock port, as the model's arcs
# do: the clock tree is left unflagged, so the SDC's port budgets take no
# reference pin inside the block.
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# PORT REPORTS
# Each section starts with a line that begins with @. The comparison reads
# the reports as they are, and a command that fails leaves an @error line.
proc section {file head command} {
  puts $file $head
  set failed [with_output_to_variable text [list catch $command]]
  if {$failed} {
    puts $file "@error $command"
  }
  puts $file $text
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set file [open $output w]
puts $file "@view $view"
section $file "@units" report_units
section $file "@clocks" report_clock_properties

# Each input's checks come from a search that starts at the input. Inputs
# whose fanouts share no endpoint are searched together, since each endpoint
# then reports the path of its one input; the fanout follows every arc,
# disabled ones included, so that a shared endpoint is never missed.
set names [lsort [lmap port [get_ports *] { get_full_name $port }]]
set batches {}
set taken {}
foreach name $names {
  set port [get_ports $name]
  if {$name in $clock_ports || [get_property $port direction] ne "input"} {
    continue
  }
  set ends [lmap pin [get_fanout -from $port -flat -endpoints_only -trace_arcs all] { get_full_name $pin }]
  set index 0
  foreach batch $batches {
    set clash 0
    foreach end $ends {
      if {[dict exists [lindex $taken $index] $end]} {
        set clash 1
        break
      }
    }
    if {!$clash} {
      break
    }
    incr index
  }
  if {$index == [llength $batches]} {
    lappend batches {}
    lappend taken {}
  }
  lset batches $index [concat [lindex $batches $index] [list $name]]
  set ends_taken [lindex $taken $index]
  foreach end $ends {
    dict set ends_taken $end 1
  }
  lset taken $index $ends_taken
}

# A register or macro pin of the block is checked against one clock, but a
# model pin may be checked against both, in one path group when a path delay
# exception covers them.
set endpoint_paths [expr {$view eq "block" ? 1 : 8}]
foreach batch $batches {
  puts $file "@batch [join $batch]"
  foreach edge {rise fall} {
    section $file "@from $edge" [list report_checks -${edge}_from [get_ports $batch] -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count $endpoint_paths -format json]
  }
}

foreach name $names {
  set port [get_ports $name]
  set direction [get_property $port direction]
  puts $file "@port $name $direction"
  if {$name in $clock_ports} {
    puts $file "@clock_port $name"
    continue
  }
  section $file "@constant $name" [list report_constant $port]
  if {$direction eq "output"} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"] {
      puts $file "@driver $name [get_property [get_cells -of_objects $driver] ref_name]"
    }
    section $file "@to $name" [list report_arrival -digits 3 $port]
  }
}
puts $file "@end [llength $names] ports, [llength $batches] batches"
close $file
puts "model_ports: $view, [llength $names] ports and [llength $batches] input batches written to $output"
