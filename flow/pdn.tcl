# Polaris-DAS power grid

# Build the core grid
# The straps stop at met4, the top supply layer of the block. The chip's met5
# straps cross them from above and feed the block at those crossings. The
# drop stays under 1% at this pitch, as the power grid run record derives.
set strap_pitch 54.4
set strap_width 1.6
set ring_width 1.74
set clearance 0.5

# Choose the strap offset
# Each SRAM ring column is carried out across the macro edge later, and a
# core strap of the other net in front of it would block it, so the offset
# that blocks the fewest columns is taken.
set columns {}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set right [expr {[[$inst getBBox] xMax] / double($dbu)}]
    lappend columns VSS [expr {$left + 1.36}] VDD [expr {$left + 4.76}] VDD [expr {$right - 6.5}] VSS [expr {$right - 3.1}]
  }
}
set best_offset ""
set best_blocked 1e9
for {set offset 2.0} {$offset < $strap_pitch} {set offset [expr {$offset + 0.46}]} {
  set blocked 0
  foreach {net_name x} $columns {
    set phase [expr {$net_name eq "VDD" ? $strap_pitch / 2.0 : 0.0}]
    set centre [expr {$core_left + $offset + $phase}]
    set low [expr {$x - $clearance - $strap_width / 2.0}]
    set high [expr {$x + $ring_width + $clearance + $strap_width / 2.0}]
    set first [expr {ceil(($low - $centre) / $strap_pitch)}]
    if {$centre + $first * $strap_pitch < $high} {
      incr blocked
    }
  }
  if {$blocked < $best_blocked} {
    set best_blocked $blocked
    set best_offset $offset
  }
}
puts "pdn: strap offset [format %.2f $best_offset] um blocks $best_blocked of [expr {[llength $columns] / 2}] ring columns"

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $best_offset -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# Reach the macro rings at their edges
# Each SRAM has a met3 and met4 ring, VSS outside (1.36 um in from the edge)
# and VDD inside (4.76 um in), in every orientation. Its LEF fences the ring
# with a thin obstruction on every side, and met5 is not allowed in this
# block, so each met4 column of the ring is carried out across the edge
# into the halo. There it lands on a met3 bar that crosses the core straps.
# An extension that would touch a core strap of the other net is left out.
set tech [[ord::get_db] getTech]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set via34 [$tech findVia M3M4_PR]
set bar_width 3.0
set depth(VSS) 2.5
set depth(VDD) 5.9

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Collect the core straps
set core_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $met4} {
        lappend core_straps [list $net_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# Drop a 3 x 3 array of via3 cuts
# A strap that lies over a ring column would get two arrays, so an array
# within 1.4 um of one already on the bar is skipped.
proc add_cuts {swire x y} {
  global via34 cut_places
  foreach placed [expr {[info exists cut_places($swire)] ? $cut_places($swire) : {}}] {
    if {abs($placed - $x) < [um 1.4]} {
      return
    }
  }
  lappend cut_places($swire) $x
  foreach dx {-0.4 0 0.4} {
    foreach dy {-0.4 0 0.4} {
      odb::dbSBox_create $swire $via34 [expr {$x + [um $dx]}] [expr {$y + [um $dy]}] STRIPE
    }
  }
}

set core_top [expr {[[$block getCoreArea] yMax]}]
set core_bottom [expr {[[$block getCoreArea] yMin]}]
set unhooked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set columns [list \
    VSS [expr {$left + [um 1.36]}] \
    VDD [expr {$left + [um 4.76]}] \
    VDD [expr {$right - [um 6.5]}] \
    VSS [expr {$right - [um 3.1]}]]
  set sides {}
  if {[$box yMax] < $core_top} {
    lappend sides north
  }
  if {[$box yMin] > $core_bottom} {
    lappend sides south
  }
  set hooks(VDD) 0
  set hooks(VSS) 0
  foreach side $sides {
    if {$side eq "north"} {
      set edge [$box yMax]
      set sign 1
    } else {
      set edge [$box yMin]
      set sign -1
    }

    # Place one bar per net inside the halo
    # The core straps run on through the halo to the macro edge, but the rails
    # and their via stacks stop at the rows, so the bars stay clear of both.
    set bar_centre(VSS) [expr {$edge + $sign * [um 5.0]}]
    set bar_centre(VDD) [expr {$edge + $sign * [um 10.0]}]
    foreach net_name {VDD VSS} {
      set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
      set wire($net_name) $swire
      set y1 [expr {$bar_centre($net_name) - [um [expr {$bar_width / 2.0}]]}]
      set y2 [expr {$bar_centre($net_name) + [um [expr {$bar_width / 2.0}]]}]
      set bar_west [expr {$left + [um 1.36]}]
      set bar_east [expr {$right - [um 1.36]}]
      odb::dbSBox_create $swire $met3 $bar_west $y1 $bar_east $y2 STRIPE

      # Join the bar to every core strap of its net that it crosses
      foreach strap $core_straps {
        lassign $strap strap_net x1 sy1 x2 sy2
        set middle [expr {($x1 + $x2) / 2}]
        if {$strap_net eq $net_name && $middle - [um 0.8] >= $bar_west && $middle + [um 0.8] <= $bar_east && $sy1 <= $y1 && $sy2 >= $y2} {
          add_cuts $swire [expr {($x1 + $x2) / 2}] $bar_centre($net_name)
        }
      }
    }

    # Carry each ring column out to its bar
    foreach {net_name x} $columns {
      set x2 [expr {$x + [um $ring_width]}]
      set inner [expr {$edge - $sign * [um $depth($net_name)]}]
      set outer [expr {$bar_centre($net_name) + $sign * [um [expr {$bar_width / 2.0}]]}]
      set y1 [expr {min($inner, $outer)}]
      set y2 [expr {max($inner, $outer)}]
      set blocked 0
      foreach strap $core_straps {
        lassign $strap strap_net sx1 sy1 sx2 sy2
        if {$strap_net ne $net_name && $sx1 < $x2 + [um $clearance] && $sx2 > $x - [um $clearance] && $sy1 < $y2 && $sy2 > $y1} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      odb::dbSBox_create $wire($net_name) $met4 $x $y1 $x2 $y2 STRIPE
      add_cuts $wire($net_name) [expr {($x + $x2) / 2}] $bar_centre($net_name)
      incr hooks($net_name)
    }
  }
  puts "pdn: [$inst getName] reached by $hooks(VDD) VDD and $hooks(VSS) VSS columns on [join $sides { and }]"
  if {$hooks(VDD) == 0 || $hooks(VSS) == 0} {
    lappend unhooked [$inst getName]
  }
}
if {[llength $unhooked] > 0} {
  error "pdn: no supply hook-up for [join $unhooked {, }]"
}

# List the chip's feed points
# The chip's met5 straps run west to east at a 150 um pitch. Each crossing
# with a block met4 strap is a feed point for the drop analysis, written in
# the form of the sign-off configuration's power sources.
set die_top [[$block getDieArea] yMax]
set units [$block getDefUnits]
foreach strap $core_straps {
  lassign $strap net_name x1 y1 x2 y2
  for {set y [um 75.0]} {$y < $die_top} {incr y [um 150.0]} {
    if {$y > $y1 + [um 0.8] && $y < $y2 - [um 0.8]} {
      lappend feeds($net_name) [format {["met4", %.3f, %.3f]} [expr {($x1 + $x2) / 2.0 / $units}] [expr {$y / double($units)}]]
    }
  }
}
set feed_file [open $build/feed_points.toml w]
puts $feed_file "\[power\]"
foreach net_name {VDD VSS} {
  puts $feed_file "sources.$net_name = \["
  puts $feed_file "  [join $feeds($net_name) ",\n  "]"
  puts $feed_file "\]"
}
close $feed_file
puts "pdn: [llength $feeds(VDD)] VDD and [llength $feeds(VSS)] VSS feed points written to $build/feed_points.toml"
