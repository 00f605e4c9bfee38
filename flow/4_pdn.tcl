source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_scan.odb
source $::env(FLOW_DIR)/parasitics.tcl

# The final revision's grid came with its frozen floorplan: only its cells
# are joined to the supply nets here.
if {[info exists ::env(FROZEN_DEF)]} {
  source $::env(FLOW_DIR)/pdn_supply.tcl
} else {
  source $::env(FLOW_DIR)/pdn_grid.tcl
}

# BUFFER CHANNEL
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_master} {
    lappend buffers [$inst getBBox]
  }
}
set buffers [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $buffers]
set channel_west [[lindex $buffers 0] xMax]
set channel_east [[lindex $buffers 1] xMin]
set row_south [[lindex $buffers 0] yMin]
set row_north [[lindex $buffers 0] yMax]

# BAND VIAS OVER THE BUFFER PAIR
# Over the buffer pair the east-west buses can only cross in the pin bands
# (the macros block M1 to M4), and the via stacks from the M5 straps down to
# the rails cut the M2 and M4 tracks there: with a stack on every rail,
# global route overflowed at these strap columns, and with none the band
# rails were fed only from either side of the pair, 90 um apart (10% static
# drop). In the bands over the pair and 3 um beyond, each rail keeps the
# stacks of every other strap column of its net, so that it is fed every
# 21.6 um, and neighbouring rails alternate. The rows cut short by the macro
# halos, a um clear of the bands, keep every stack.
if {![info exists ::env(FROZEN_DEF)]} {
  set trim_west [expr {[[lindex $buffers 0] xMin] - [ord::microns_to_dbu 3.0]}]
  set trim_east [expr {[[lindex $buffers 1] xMax] + [ord::microns_to_dbu 3.0]}]
  set band_south [expr {$row_south - [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]}]
  set band_north [expr {$row_north + [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]}]
  set rail_step [ord::microns_to_dbu $rail_pitch]
  set column_step [ord::microns_to_dbu [lindex $strap_m5 1]]
  set trimmed 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= $trim_west || [$box xMin] >= $trim_east} continue
        if {[$box yMax] > $band_south && [$box yMin] < $band_north} continue
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          set lower [[$via getBottomLayer] getName]
        } elseif {[[$box getTechLayer] getName] in {M3 M4}} {
          set lower [[$box getTechLayer] getName]
        } else {
          continue
        }
        if {$lower ni {M2 M3 M4}} continue
        set rail [expr {int(floor(([$box yMin] + [$box yMax]) / 2.0 / $rail_step))}]
        set column [expr {int(round(([$box xMin] + [$box xMax]) / 2.0 / $column_step))}]
        if {($rail + $column) % 2 == 1} {
          odb::dbSBox_destroy $box
          incr trimmed
        }
      }
    }
  }
  puts "pdn: $trimmed via and pad shapes taken off alternate band rails over the buffer pair"
}

# GRID CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Both nets need an M5 strap in the channel between the buffer pair, across
# the macro row, or the channel's rails hang on M6 alone.
foreach net {VDD VSS} {
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box xMin] > $channel_west && [$box xMax] < $channel_east &&
          [$box getDX] >= [ord::microns_to_dbu [lindex $strap_m5 0]] &&
          [$box yMin] <= $row_south && [$box yMax] >= $row_north} {
        incr found
      }
    }
  }
  if {$found == 0} {
    error "no full M5 strap of $net in the buffer channel"
  }
  puts "pdn: $found M5 straps of $net in the buffer channel"
}

write_db $::env(RESULTS_DIR)/4_pdn.odb
write_def $::env(RESULTS_DIR)/4_pdn.def
