# Polaris-DAS spare cells

source [file dirname [info script]]/pin_order.tcl

# Cluster mix: row, name, master
# The tie cell stands inside a row of spares, a site from each neighbour.
set spare_mix [subst {
  0 dff   $::env(SPARE_FLOP)
  0 inv   inv_2
  0 nand2 nand2_1
  0 nor2  nor2_1
  1 a21oi a21oi_1
  1 o21ai o21ai_1
  1 tie   conb_1
  1 mux2  mux2_1
  1 xor2  xor2_1
  2 xnor2 xnor2_1
  2 buf2  buf_2
  2 buf4  buf_4
  2 dff   $::env(SPARE_FLOP)
}]

# Spread settings, in um and clusters
# The cover reaches every 20 um logic bin within spare_reach of a centre.
# The placed clusters must then reach every logic cell within spare_bar,
# which keeps 5 um of the specification's 200 um for cells that
# legalization and repair move; a cell beyond it gets a cluster of its own.
# spare_target is the count before those, the clusters beyond the cover
# going to the most loaded ones, and spare_limit the most that the spare
# budget (650 cells at 13 a cluster) allows.
set spare_reach   190.0
set spare_bar     195.0
set spare_target  $::env(SPARE_TARGET)
set spare_limit   50
set spare_bin 20.0

# Free rows within spare_grow of logic count as logic too, since the tree
# and repair stages put buffers there.
set spare_grow 60.0

proc spare_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Return the corridor's x span in um
proc spare_corridor {} {
  set region [[ord::get_db_block] findRegion thru_bus]
  set box [lindex [$region getBoundaries] 0]
  return [list [spare_um [$box xMin]] [spare_um [$box xMax]]]
}

# Macro outlines in um
proc spare_macros {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {spare_um $value}]
    }
  }
  return $boxes
}

# Whether a point lies on a macro
proc spare_on_macro {x y macros} {
  foreach box $macros {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Points where a cell that lies on a macro may land
# Global placement leaves a few cells over the macros, ties of pins on the
# core's edge among them, and legalization moves each to a side of its
# macro that is not known here, so the cell counts on every side that lies
# on the core and off the other macros, 20 um out.
proc spare_landings {x y macros} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {spare_um $value}] core_x1 core_y1 core_x2 core_y2
  set points {}
  foreach box $macros {
    lassign $box x1 y1 x2 y2
    if {!($x > $x1 && $x < $x2 && $y > $y1 && $y < $y2)} {
      continue
    }
    foreach {px py} [list [expr {$x1 - 20.0}] $y [expr {$x2 + 20.0}] $y $x [expr {$y1 - 20.0}] $x [expr {$y2 + 20.0}]] {
      if {$px > $core_x1 && $px < $core_x2 && $py > $core_y1 && $py < $core_y2 && ![spare_on_macro $px $py $macros]} {
        lappend points [list $px $py]
      }
    }
    return $points
  }
  return [list [list $x $y]]
}

# Points along the ECO revision's moved pins
# The ECO revision moves some pin groups and buffers them where they land,
# on the base's spares, so every group that its pin order puts apart from
# the base's counts as logic along its stretch, 10 and 50 um in from its
# edge.
proc spare_eco_points {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {spare_um $value}] x1 y1 x2 y2
  set points {}
  if {$::env(ECO_PIN_ORDER) eq ""} {
    return $points
  }
  set base [read_pin_order $::env(PIN_ORDER)]
  foreach group [read_pin_order $::env(ECO_PIN_ORDER)] {
    if {$group in $base} {
      continue
    }
    lassign $group edge layer from to
    for {set along $from} {$along <= $to} {set along [expr {$along + 20.0}]} {
      foreach depth {10.0 50.0} {
        switch -- $edge {
          north {lappend points [list $along [expr {$y2 - $depth}]]}
          south {lappend points [list $along [expr {$y1 + $depth}]]}
          east {lappend points [list [expr {$x2 - $depth}] $along]}
          west {lappend points [list [expr {$x1 + $depth}] $along]}
        }
      }
    }
  }
  return $points
}

# Points where later stages add logic
# The tree stage buffers every SRAM input at its pin and every port at its
# pin, and ties stand by the SRAM pins, so the logic of the macro channels
# and the core's edges counts from points 10 um off those pins. An SRAM pin
# takes the nearest side of its macro that lies on the core and off the
# other macros, and every other such side less than 50 um farther, since a
# pin on the core's edge has its buffer or tie on whichever side the
# legalizer finds first.
proc spare_pin_points {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {spare_um $value}] core_x1 core_y1 core_x2 core_y2
  set macros [spare_macros]
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set outline [$inst getBBox]
    lassign [lmap value [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] {spare_um $value}] x1 y1 x2 y2
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set box [$iterm getBBox]
      set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set sides [list [list [expr {$x - $x1}] [expr {$x1 - 10.0}] $y] [list [expr {$x2 - $x}] [expr {$x2 + 10.0}] $y] \
                      [list [expr {$y - $y1}] $x [expr {$y1 - 10.0}]] [list [expr {$y2 - $y}] $x [expr {$y2 + 10.0}]]]
      set nearest ""
      foreach side [lsort -real -index 0 $sides] {
        lassign $side gap px py
        if {$nearest ne "" && $gap > $nearest + 50.0} {
          break
        }
        if {$px > $core_x1 && $px < $core_x2 && $py > $core_y1 && $py < $core_y2 && ![spare_on_macro $px $py $macros]} {
          lappend points [list $px $py]
          if {$nearest eq ""} {
            set nearest $gap
          }
        }
      }
    }
  }
  foreach point [spare_eco_points] {
    lassign $point x y
    if {![spare_on_macro $x $y $macros]} {
      lappend points $point
    }
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getSigType] in {POWER GROUND} || [$box xMax] <= [$box xMin]} {
      continue
    }
    set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {min(max($x, $core_x1 + 10.0), $core_x2 - 10.0)}]
    set y [expr {min(max($y, $core_y1 + 10.0), $core_y2 - 10.0)}]
    if {![spare_on_macro $x $y $macros]} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# Logic cells outside the corridor, binned: key "i,j", value cell count
proc spare_logic_bins {} {
  global spare_bin spare_grow
  lassign [spare_corridor] west east
  set corridor [[ord::get_db_block] findGroup thru_bus]
  set macros [spare_macros]
  set bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getGroup] eq $corridor} {
      continue
    }
    set box [$inst getBBox]
    set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach point [spare_landings $x $y $macros] {
      lassign $point x y
      if {$x < $west || $x > $east} {
        dict incr bins "[expr {int($x / $spare_bin)}],[expr {int($y / $spare_bin)}]"
      }
    }
  }
  foreach point [spare_pin_points] {
    lassign $point x y
    if {$x < $west || $x > $east} {
      dict incr bins "[expr {int($x / $spare_bin)}],[expr {int($y / $spare_bin)}]"
    }
  }
  set logic $bins
  set grown [dict create]
  set ::spare_grown {}
  set ring {}
  set span [expr {int($spare_grow / $spare_bin)}]
  for {set di -$span} {$di <= $span} {incr di} {
    for {set dj -$span} {$dj <= $span} {incr dj} {
      if {hypot($di, $dj) <= $span} {
        lappend ring $di $dj
      }
    }
  }
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    for {set x [expr {[spare_um [$box xMin]] + 1.0}]} {$x < [spare_um [$box xMax]]} {set x [expr {$x + $spare_bin / 2.0}]} {
      if {$x < $west || $x > $east} {
        set i [expr {int($x / $spare_bin)}]
        set j [expr {int($y / $spare_bin)}]
        if {[dict exists $bins "$i,$j"] || [dict exists $grown "$i,$j"]} {
          continue
        }
        foreach {di dj} $ring {
          if {[dict exists $logic "[expr {$i + $di}],[expr {$j + $dj}]"]} {
            dict set grown "$i,$j" 1
            lappend ::spare_grown [list $x $y]
            break
          }
        }
      }
    }
  }
  return [dict merge $bins $grown]
}

proc spare_bin_centre {key} {
  global spare_bin
  lassign [split $key ,] i j
  return [list [expr {($i + 0.5) * $spare_bin}] [expr {($j + 0.5) * $spare_bin}]]
}

# Shift the centres toward the logic farthest from them
# Each round moves every centre a shrinking step toward the farthest bin
# that it serves, which narrows the widest gap, and the round with the
# narrowest gap is kept. Each centre then goes to the nearest bin that
# holds logic, where rows stand.
proc spare_refine {bins centres} {
  set keys [lsort -dictionary [dict keys $bins]]
  set points [lmap key $keys {spare_bin_centre $key}]
  set best $centres
  set best_gap 1e9
  for {set round 0} {$round < 60} {incr round} {
    set far [lrepeat [llength $centres] {}]
    set far_gap [lrepeat [llength $centres] -1.0]
    set gap 0.0
    foreach point $points {
      lassign $point x y
      set nearest 0
      set distance 1e9
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set d [expr {hypot($cx - $x, $cy - $y)}]
        if {$d < $distance} {
          set distance $d
          set nearest $index
        }
        incr index
      }
      set gap [expr {max($gap, $distance)}]
      if {$distance > [lindex $far_gap $nearest]} {
        lset far_gap $nearest $distance
        lset far $nearest $point
      }
    }
    if {$gap < $best_gap} {
      set best $centres
      set best_gap $gap
    }
    set step [expr {1.0 / ($round + 4)}]
    set moved {}
    foreach centre $centres point $far {
      lassign $centre cx cy
      if {$point eq ""} {
        lappend moved $centre
        continue
      }
      lassign $point x y
      lappend moved [list [expr {$cx + $step * ($x - $cx)}] [expr {$cy + $step * ($y - $cy)}]]
    }
    set centres $moved
  }
  set snapped {}
  foreach centre $best {
    lassign $centre cx cy
    set nearest ""
    set distance 1e9
    foreach point $points {
      lassign $point x y
      set d [expr {hypot($cx - $x, $cy - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $point
      }
    }
    lappend snapped $nearest
  }
  puts "spares: widest gap from a logic bin to a centre [format %.1f $best_gap] um"
  return $snapped
}

# Choose the cluster centres
# A greedy cover puts each new centre where it reaches the most logic not
# yet reached, so the first centres go to the densest logic and the cover
# ends once every bin is reached. Centres beyond the cover, up to the
# target count, go to the densest logic farthest from any centre.
proc spare_centres {bins} {
  global spare_reach spare_target spare_bin
  set keys [lsort -dictionary [dict keys $bins]]
  set reach2 [expr {$spare_reach * $spare_reach}]
  set span [expr {int(ceil($spare_reach / $spare_bin))}]
  foreach key $keys {
    lassign [split $key ,] i j
    lassign [spare_bin_centre $key] x y
    set near($key) {}
    for {set di -$span} {$di <= $span} {incr di} {
      for {set dj -$span} {$dj <= $span} {incr dj} {
        set other "[expr {$i + $di}],[expr {$j + $dj}]"
        if {![dict exists $bins $other]} {
          continue
        }
        lassign [spare_bin_centre $other] ox oy
        if {($ox - $x) ** 2 + ($oy - $y) ** 2 <= $reach2} {
          lappend near($key) $other
        }
      }
    }
  }
  foreach key $keys {
    set gain($key) 0
    foreach other $near($key) {
      incr gain($key) [dict get $bins $other]
    }
  }
  set centres {}
  set left [llength $keys]
  while {$left > 0} {
    set best ""
    set best_gain -1
    foreach key $keys {
      if {$gain($key) > $best_gain} {
        set best $key
        set best_gain $gain($key)
      }
    }
    lappend centres [spare_bin_centre $best]
    foreach other $near($best) {
      if {[info exists reached($other)]} {
        continue
      }
      set reached($other) 1
      incr left -1
      foreach key $near($other) {
        incr gain($key) -[dict get $bins $other]
      }
    }
  }
  set centres [spare_refine $bins $centres]
  set covered [llength $centres]
  foreach key $keys {
    lassign [spare_bin_centre $key] x y
    set density($key) 0
    foreach other $near($key) {
      lassign [spare_bin_centre $other] ox oy
      if {hypot($ox - $x, $oy - $y) <= $spare_reach / 3.0} {
        incr density($key) [dict get $bins $other]
      }
    }
  }
  while {[llength $centres] < $spare_target} {
    set load [lrepeat [llength $centres] 0]
    set owner [dict create]
    foreach key $keys {
      lassign [spare_bin_centre $key] x y
      set nearest 0
      set gap 1e9
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < $gap} {
          set gap $distance
          set nearest $index
        }
        incr index
      }
      lset load $nearest [expr {[lindex $load $nearest] + [dict get $bins $key]}]
      dict set owner $key [list $nearest $gap]
    }
    set busiest [lsearch -exact $load [tcl::mathfunc::max {*}$load]]
    set best ""
    set best_score -1
    foreach key $keys {
      lassign [dict get $owner $key] nearest gap
      if {$nearest != $busiest} {
        continue
      }
      set score [expr {$density($key) * $gap}]
      if {$score > $best_score} {
        set best $key
        set best_score $score
      }
    }
    lappend centres [spare_bin_centre $best]
  }
  puts "spares: $covered clusters cover the logic at [format %.0f $spare_reach] um, [expr {[llength $centres] - $covered}] more go to the most loaded"
  return $centres
}

# Free sites: rows by y, each a list of {x1 x2 orientation} in dbu
proc spare_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Occupied spans by row y: fixed cells, blockages and the corridor
proc spare_obstacles {rows height} {
  set block [ord::get_db_block]
  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set region [$block findRegion thru_bus]
  foreach box [$region getBoundaries] {
    lappend boxes $box
  }
  dict for {y segments} $rows {
    dict set taken $y {}
    foreach box $boxes {
      if {[$box yMin] < $y + $height && [$box yMax] > $y} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $taken
}

# Find the first free span of a width at or right of x in a row
proc spare_fit {segments spans x width site} {
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment x1 x2
    set start [expr {max($x, $x1)}]
    set start [expr {$x1 + $site * (($start - $x1 + $site - 1) / $site)}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $spans {
        lassign $span s1 s2
        if {$start < $s2 && $start + $width > $s1} {
          set start [expr {$x1 + $site * (($s2 - $x1 + $site - 1) / $site)}]
          set moved 1
        }
      }
    }
    if {$start + $width <= $x2} {
      return $start
    }
  }
  return ""
}

# Place one cluster and tie its inputs
# Each of the mix's rows goes to the nearest free row around the centre,
# with a free site on each side of every cell. Every input, the flops'
# clock pins included, goes to the tie's LO, so no spare is a sink of the
# clock trees. Gates and ties are dont_touch, and the flops stay free for
# the tree builder.
proc spare_cluster {cluster centre rows taken_name} {
  global spare_mix
  upvar $taken_name taken
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign $centre cx cy
  set order [lsort -real -index 1 [lmap y [dict keys $rows] {list $y [expr {abs([spare_um $y] - $cy)}]}]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] ${cluster}_tie]
  set low [odb::dbNet_create $block ${cluster}_lo]
  [$tie findITerm LO] connect $low
  set count [dict create]
  set used {}
  set points {}
  foreach row [lsort -unique [lmap {row kind master} $spare_mix {set row}]] {
    set cells {}
    set width $site_width
    foreach {cell_row kind master_name} $spare_mix {
      if {$cell_row == $row} {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$master_name]
        lappend cells [list $kind $master]
        incr width [expr {[$master getWidth] + $site_width}]
      }
    }
    set placed ""
    foreach {reach shifts} {40.0 {0 -10 10 -20 20 -30 30 -40 40} 80.0 {0 -20 20 -40 40 -60 60 -80 80}} {
      foreach item $order {
        set y [lindex $item 0]
        if {$y in $used || [lindex $item 1] > $reach} {
          continue
        }
        set segments [lmap segment [dict get $rows $y] {lrange $segment 0 1}]
        foreach shift $shifts {
          set spans [dict get $taken $y]
          set cursor [expr {[spare_dbu [expr {$cx + $shift}]] - $width / 2}]
          set spots {}
          foreach cell $cells {
            set cell_width [[lindex $cell 1] getWidth]
            set x [spare_fit $segments $spans $cursor [expr {$cell_width + 2 * $site_width}] $site_width]
            if {$x eq ""} {
              break
            }
            lappend spots [expr {$x + $site_width}]
            lappend spans [list [expr {$x + $site_width}] [expr {$x + $site_width + $cell_width}]]
            set cursor [expr {$x + $site_width + $cell_width}]
          }
          if {[llength $spots] < [llength $cells]} {
            continue
          }
          set middle [spare_um [expr {([lindex $spots 0] + $cursor) / 2}]]
          if {[spare_um [expr {$cursor - [lindex $spots 0]}]] < 60.0 && abs($middle - $cx) < $reach} {
            set placed $y
            dict set taken $y $spans
            lappend used $y
            break
          }
        }
        if {$placed ne ""} {
          break
        }
      }
      if {$placed ne ""} {
        break
      }
    }
    if {$placed eq ""} {
      error "spares: no room for $cluster row $row near [format {%.0f %.0f} $cx $cy]"
    }
    set orient [lindex [lindex [dict get $rows $placed] 0] 2]
    foreach cell $cells x $spots {
      lassign $cell kind master
      if {$kind eq "tie"} {
        set inst $tie
      } else {
        dict incr count $kind
        set inst [odb::dbInst_create $block $master ${cluster}_${kind}_[dict get $count $kind]]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          $iterm connect $low
        }
      }
      $inst setOrient $orient
      $inst setLocation $x $placed
      $inst setPlacementStatus FIRM
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      set box [$inst getBBox]
      lappend points [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  $low setDoNotTouch 1
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Logic cells outside the corridor and the spares, and the SRAM pin points:
# list of {x y} in um
proc spare_logic_cells {} {
  set block [ord::get_db_block]
  lassign [spare_corridor] west east
  set corridor [$block findGroup thru_bus]
  set macros [spare_macros]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getGroup] eq $corridor || [string match spare_c* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach point [spare_landings $x $y $macros] {
      lassign $point x y
      if {$x < $west || $x > $east} {
        lappend cells $point
      }
    }
  }
  foreach point [spare_pin_points] {
    lassign $point x y
    if {$x < $west || $x > $east} {
      lappend cells $point
    }
  }
  return $cells
}

# Return the worst distance from a cell to the farthest corner of its
# nearest cluster, with the cell
proc spare_worst {cells boxes} {
  set worst 0.0
  set where {}
  foreach cell $cells {
    lassign $cell x y
    set nearest 1e9
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set nearest [expr {min($nearest, hypot(max(abs($x - $x1), abs($x - $x2)), max(abs($y - $y1), abs($y - $y2))))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where $cell
    }
  }
  return [list $worst $where]
}

# Insert the spare clusters
# Call after global placement, before the rest is legalized. A cell that
# the placed clusters leave beyond the bar gets a cluster of its own.
proc insert_spares {} {
  global spare_bar spare_limit
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [spare_rows]
  set taken [spare_obstacles $rows $height]
  set bins [spare_logic_bins]
  set cells [concat [spare_logic_cells] $::spare_grown]
  set centres [spare_centres $bins]
  set boxes {}
  set index 0
  while {1} {
    foreach centre [lrange $centres $index end] {
      lappend boxes [spare_cluster [format spare_c%02d $index] $centre $rows taken]
      incr index
    }
    lassign [spare_worst $cells $boxes] worst where
    if {$worst <= $spare_bar} {
      break
    }
    if {[llength $centres] >= $spare_limit} {
      error "spares: [llength $centres] clusters leave a cell at [format {%.0f %.0f} {*}$where] um [format %.1f $worst] um from a cluster"
    }
    puts "spares: a cell at [format {%.0f %.0f} {*}$where] um is [format %.1f $worst] um from a cluster, adding one there"
    lappend centres $where
  }
  if {$index > $spare_limit} {
    error "spares: $index clusters, over the budget of $spare_limit"
  }
  global_connect
  puts "spares: $index clusters of [expr {[llength $::spare_mix] / 3}] cells, every input tied low"
  puts "spares: worst distance to a complete cluster [format %.1f $worst] um over [llength $cells] logic cells, SRAM and port pins and bins"
}
