# PLACEMENT KEEP-OUTS
# Areas where global placement holds cells back, in database units, as
# {name max_density x0 y0 x1 y1}. The placement stage turns them into
# blockages; the spare-cell stage and the spare check keep groups out of them
# and out of the macros' halos.
#
# Pin fields of the data buses: the 256-bit data pins sit on both long edges
# beside the buffer pair, and the rows under them carry every pin's wire to
# its port buffer, so they are held to half density (3 um deep).
# Corners of the buffer pair: nets that leave the buffer channel or pass the
# pair turn there, so cells are kept 4 um clear of each corner.
proc placement_keepouts {block} {
  global buffer_master
  set core [$block getCoreArea]
  set keepouts {}
  foreach {prefix edge} {l2_dat south lnk_dat north} {
    set x0 1e9
    set x1 0
    foreach bterm [$block getBTerms] {
      if {![string match ${prefix}_data* [$bterm getName]]} continue
      set box [$bterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
    }
    if {$x1 <= $x0} { error "no ${prefix}_data pins found for the pin-field keep-out" }
    set depth [ord::microns_to_dbu 3.0]
    if {$edge eq "south"} {
      set y0 [$core yMin]
      set y1 [expr {$y0 + $depth}]
    } else {
      set y1 [$core yMax]
      set y0 [expr {$y1 - $depth}]
    }
    lappend keepouts [list pin-field-$edge 50 [expr {int($x0)}] $y0 [expr {int($x1)}] $y1]
  }
  set clearance [ord::microns_to_dbu 4.0]
  set corner 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $buffer_master} continue
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
      foreach y [list [$box yMin] [$box yMax]] {
        set x0 [expr {max($x - $clearance, [$core xMin])}]
        set x1 [expr {min($x + $clearance, [$core xMax])}]
        if {$x1 <= $x0} continue
        lappend keepouts [list buffer-corner-[incr corner] 0 $x0 [expr {$y - $clearance}] $x1 [expr {$y + $clearance}]]
      }
    }
  }
  return $keepouts
}

# Each macro's box grown by its halo, in the same form.
proc macro_keepouts {block halo_um} {
  set halo [ord::microns_to_dbu $halo_um]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list "halo [$inst getName]" 0 [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $keepouts
}

# The first keep-out that box {x0 y0 x1 y1} overlaps, or "".
proc keepout_hit {keepouts x0 y0 x1 y1} {
  foreach keepout $keepouts {
    lassign $keepout name density kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} { return $name }
  }
  return ""
}
