set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
set corners {slow SS typical TT fast FF}

# LIBERTY CHECK
# Runs in the static timer alone, which has no layout commands. Every model
# must hold the block as one cell with a pin for each pin of the pin order.
if {$step eq "check_liberty"} {
  set order [open $::env(HANDOFF_PIN_ORDER)]
  foreach line [split [read $order] "\n"] {
    if {[regexp {^(\S+)\s} $line -> name] && $name ni {pin VDD VSS}} {
      dict set signal_pins $name 1
    }
  }
  close $order
  set failed 0
  foreach corner [dict keys $corners] {
    read_liberty $handoff_dir/${top}_$corner.lib
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {$cell eq ""} {
      puts "FAIL liberty $corner: no cell $top"
      incr failed
      continue
    }
    # Buses are listed beside their bits, and only the bits are compared.
    set names [lmap pin [get_lib_pins -quiet ${top}_$corner/$top/*] { get_name $pin }]
    set buses {}
    foreach name $names {
      if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
        dict set buses $bus 1
      }
    }
    set pins {}
    foreach name $names {
      if {![dict exists $buses $name]} {
        lappend pins $name
      }
    }
    set missing {}
    foreach name [dict keys $signal_pins] {
      if {$name ni $pins} {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0 || [llength $pins] != [dict size $signal_pins]} {
      puts "FAIL liberty $corner: [llength $pins] pins for [dict size $signal_pins] in the pin order, missing [lrange $missing 0 4]"
      incr failed
      continue
    }
    puts "PASS liberty $corner: $top with [llength $pins] pins"
  }
  if {$failed > 0} {
    puts "handoff: $failed timing models failed"
    exit 1
  }
  exit
}

source $::env(FLOW_DIR)/settings.tcl

# LEF CHECK
# A fresh session reads the abstract back after the technology. Every pin of
# the pin order must come back on its own layer.
if {$step eq "check_lef"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $handoff_dir/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    puts "FAIL lef: no macro $top"
    exit 1
  }
  set failed 0
  set order [open $::env(HANDOFF_PIN_ORDER)]
  foreach line [lrange [split [read $order] "\n"] 1 end] {
    if {[llength $line] == 0} continue
    lassign $line name direction edge position layer
    dict lappend expected $name $layer
  }
  close $order
  dict for {name layers} $expected {
    set terminal [$master findMTerm $name]
    if {$terminal eq "NULL"} {
      puts "FAIL lef pin $name: missing"
      incr failed
      continue
    }
    set found {}
    foreach pin [$terminal getMPins] {
      foreach box [$pin getGeometry] {
        lappend found [[$box getTechLayer] getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      if {$layer ni $found} {
        puts "FAIL lef pin $name: nothing on $layer"
        incr failed
      }
    }
  }
  set terminal_count [llength [$master getMTerms]]
  if {$terminal_count != [dict size $expected]} {
    puts "FAIL lef pins: $terminal_count in the abstract, [dict size $expected] in the pin order"
    incr failed
  }
  # The signal layers must be closed over the whole outline, and the power
  # layers must be blocked only where their straps run.
  set outline [list 0 0 [$master getWidth] [$master getHeight]]
  set obstructed {}
  set closed {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    lappend obstructed $layer
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $outline} {
      lappend closed $layer
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $closed} {
      puts "FAIL lef obstruction: $layer is not closed over the outline"
      incr failed
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $obstructed || $layer in $closed} {
      puts "FAIL lef obstruction: $layer is not blocked over its straps alone"
      incr failed
    }
  }
  if {$failed > 0} {
    puts "handoff: $top.lef failed $failed checks"
    exit 1
  }
  puts "PASS lef: $top, [dict size $expected] pins, closed on [lsort -unique $closed], obstructions on [lsort -unique $obstructed]"
  exit
}

set_thread_count $thread_count

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$tag_master.lef
read_lef $platform_dir/lef/$buffer_master.lef

# ABSTRACT, NETLISTS AND PIN ORDER
# M1 to M7 are closed over the whole outline, so the chip routes no signal
# across the block. The pin order lists each pin shape with its edge, its
# place along the edge and its centre.
if {$step eq "abstract"} {
  read_def $::env(HANDOFF_DEF)
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
  write_abstract_lef $handoff_dir/work/${top}_drawn.lef

  # M8 and M9 take the drawn power straps in place of a closed layer. Closed,
  # they would bury the block's own M9 supply pins and bar the chip's straps
  # from the gaps between them.
  set file [open $handoff_dir/$top.lef]
  set closed [read $file]
  close $file
  set file [open $handoff_dir/work/${top}_drawn.lef]
  set drawn [read $file]
  close $file
  set drawn [string range $drawn [string first "\n  OBS\n" $drawn] end]
  foreach layer {M8 M9} {
    set section "\n    LAYER $layer ;\n(?:     RECT \[^\n\]*\n)+"
    if {![regexp -indices $section $closed where] || ![regexp $section $drawn straps]} {
      puts "handoff: no $layer obstruction to replace"
      exit 1
    }
    set closed [string replace $closed {*}$where $straps]
  }
  set file [open $handoff_dir/$top.lef w]
  puts -nonewline $file $closed
  close $file

  # NETLISTS
  # The second has the supply ports and every cell's supply pins.
  write_verilog $handoff_dir/$top.v
  write_verilog -include_pwr_gnd $handoff_dir/${top}_pg.v

  # PIN ORDER
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach terminal [$block getBTerms] {
    set supply [expr {[$terminal getSigType] in {POWER GROUND}}]
    foreach pin [$terminal getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$supply} {
          set edge area
          set along $x
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
          set along $x
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
          set along $x
        } elseif {[$box xMin] <= [$die xMin]} {
          set edge west
          set along $y
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
          set along $y
        } else {
          set edge area
          set along $x
        }
        lappend rows [list [$terminal getName] [string tolower [$terminal getIoType]] $edge \
          [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $along]
      }
    }
  }

  # The order counts from 1 along each edge, west to east on the long edges
  # and south to north on the short ones. The supply straps are listed as
  # area pins, west to east.
  set order [open $handoff_dir/pin_order.txt w]
  puts $order [format "%-24s %-6s %-5s %5s %-5s %10s %10s" pin dir edge order layer x_um y_um]
  foreach edge {north south west east area} {
    set index 0
    foreach row [lsort -integer -index 6 [lsearch -all -inline -index 2 $rows $edge]] {
      lassign $row name direction - layer x y
      puts $order [format "%-24s %-6s %-5s %5d %-5s %10.3f %10.3f" $name $direction $edge [incr index] $layer $x $y]
    }
  }
  close $order
  puts "handoff: [llength [$block getBTerms]] pins, [llength $rows] pin shapes"
  exit
}

# TIMING MODEL AND PARASITICS OF ONE CORNER
# Each corner and mode has a session of its own. With several corners loaded,
# every model would take the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set process [dict get $corners $corner]
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib*]] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_*.lib] 0]
}
read_liberty $lib_dir/$tag_master.lib
read_liberty $lib_dir/$buffer_master.lib

read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(FLOW_DIR)/parasitics.tcl
set_propagated_clock [all_clocks]

# The port budgets count from these registers' clock pins.
foreach clock {clk_core clk_reg} {
  set reference [dict get [lrange [at_mean_arrival $clock] 2 end] -reference_pin]
  puts "handoff: $clock budgets count from [get_full_name $reference] at the $corner corner"
}

# The kit has one set of extraction rules, so the three corners share the
# same wires and differ only in their cells. The functional session extracts
# them, and the shift session of the same corner reads its SPEF.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff_dir/${top}_$corner.spef
}
read_spef $handoff_dir/${top}_$corner.spef

# The functional models keep their names; the others carry the mode.
set model ${top}_$corner
if {$mode ne "func"} {
  append model _$mode
}
write_timing_model -library_name $model -cell_name $top $handoff_dir/$model.lib
report_worst_slack -max
report_worst_slack -min
puts "handoff: $corner $mode model written"
