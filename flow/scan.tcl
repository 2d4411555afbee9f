# Polaris-DAS scan insertion

set scan_prefix sky130_fd_sc_hd__

# Find or make the net of a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find or make the net on an output pin
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc has_reset {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm RESET_B] ne "NULL" || [$master findMTerm SET_B] ne "NULL"}]
}

proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]
}

# Replace an instance by one of another master under the same name
# The scan twins have more pins than the flops, which swapMaster refuses,
# so the flop is rebuilt with its nets, place and group.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  $inst rename "${name}_unscanned"
  set replacement [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $replacement setOrient $orientation
    $replacement setLocation {*}$location
    $replacement setPlacementStatus $status
  }
  odb::dbInst_destroy $inst
  if {$group ne "NULL"} {
    $group addInst $replacement
  }
  return $replacement
}

# Swap every flop for its scan twin
# The twin of each flop type is the same name with a leading s (dfxtp_1 to
# sdfxtp_1, edfxtp_1 to sedfxtp_1). SCE goes to scan_en, and SCD is held
# on the flop's own Q until the chains are stitched.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  array set swapped {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^sky130_fd_sc_hd__(e?df)} $name {sky130_fd_sc_hd__s\1} twin_name]} {
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for [$inst getName] ($name)"
    }
    set scan_flop [replace_master $inst $twin]
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [pin_net $scan_flop Q]
    incr swapped($name)
  }
  foreach name [lsort [array names swapped]] {
    puts "scan: $swapped($name) x $name swapped"
  }
}

# Trace a clock pin back to its port
# Only clock gates and clock buffers can stand between a port and a flop
# at this stage, so the walk follows their clock or data input.
proc clock_root {net} {
  global clock_root_cache
  if {[info exists clock_root_cache($net)]} {
    return $clock_root_cache($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set root [clock_root [$pin getNet]]
          break
        }
      }
    }
  }
  set clock_root_cache($net) $root
  return $root
}

# Order flops along a serpentine
# The flops are split into two halves by x. The chain climbs the west half
# and comes back down the east half, crossing each band of rows in
# alternate directions, so that it starts and ends on the south side.
proc serpentine {flops} {
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {up down} {
    if {[llength $part] == 0} {
      continue
    }
    set xs [lsort -integer [lmap point $part {lindex $point 1}]]
    set ys [lsort -integer [lmap point $part {lindex $point 2}]]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set band [expr {max(1, 8 * $width * $height / [llength $part] / $width)}]
    set keyed {}
    foreach point $part {
      set row [expr {([lindex $point 2] - [lindex $ys 0]) / $band}]
      set x [lindex $point 1]
      if {$row % 2} {
        set x [expr {-$x}]
      }
      lappend keyed [list [lindex $point 0] $row $x]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    if {$direction eq "down"} {
      set keyed [lreverse $keyed]
    }
    foreach point $keyed {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# List the flops that a chain can end on
proc chain_ends {members pairs} {
  set ends {}
  foreach inst $members {
    if {[has_reset $inst] && ![dict exists $pairs $inst]} {
      lappend ends $inst
    }
  }
  return $ends
}

# Pair each synchronizer's first stage with its second
# A chain must never end on a first stage, so each one is stitched just
# ahead of the stage that it feeds.
proc synchronizer_pairs {flops} {
  foreach inst $flops {
    set by_name([$inst getName]) $inst
  }
  set pairs {}
  foreach inst $flops {
    if {![regexp {^(.*\W)stage1(\$.*)?$} [$inst getName] -> prefix suffix]} {
      continue
    }
    foreach second {stage2 q} {
      foreach name [array names by_name "$prefix$second*"] {
        if {[regexp {^(\$.*)?$} [string range $name [string length "$prefix$second"] end]]} {
          dict set pairs $inst $by_name($name)
        }
      }
    }
    if {![dict exists $pairs $inst]} {
      error "scan: no second stage found for [$inst getName]"
    }
  }
  return $pairs
}

# Drive a scan output from the last flop of its chain
# The netlist ties the scan outputs low through a buffer, and that buffer
# and an unused tie cell are removed.
proc drive_scan_out {bterm net} {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == [llength $drivers] && [llength [$old getBTerms]] == 0} {
      foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
          if {[llength [$input getITerms]] == 1} {
            set tie [[lindex [$input getITerms] 0] getInst]
            if {[regexp {conb} [[$tie getMaster] getName]]} {
              odb::dbInst_destroy $tie
              odb::dbNet_destroy $input
            }
          }
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Stitch the chains by location
# Chains 0 to 6 share the clk flops, the flops behind clk's clock gates and
# the through-bus stages among them, and chain 7 takes the pclk flops.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set flops(clk) {}
  set flops(pclk) {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk pclk}} {
      error "scan: [$inst getName] is clocked from '$root'"
    }
    lappend flops($root) $inst
  }
  puts "scan: [llength $flops(clk)] flops on clk, [llength $flops(pclk)] on pclk"

  # Set the second stages aside
  set pairs [synchronizer_pairs [concat $flops(clk) $flops(pclk)]]
  set seconds [dict values $pairs]
  foreach domain {clk pclk} {
    set kept {}
    foreach inst $flops($domain) {
      if {$inst ni $seconds} {
        lappend kept $inst
      }
    }
    set flops($domain) $kept
  }
  dict for {first second} $pairs {
    if {[clock_root [[$first findITerm CLK] getNet]] ne [clock_root [[$second findITerm CLK] getNet]]} {
      error "scan: [$first getName] and [$second getName] are in different domains"
    }
  }
  puts "scan: [dict size $pairs] synchronizers stitched first stage ahead of second"

  # Split the clk flops into seven stripes of equal count
  set keyed {}
  foreach inst $flops(clk) {
    lappend keyed [list $inst [[$inst getBBox] xMin]]
  }
  set sorted [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
  set total 0
  foreach inst $sorted {
    incr total [expr {[dict exists $pairs $inst] ? 2 : 1}]
  }
  set chains {}
  set members {}
  set weight 0
  set chain 0
  foreach inst $sorted {
    lappend members $inst
    incr weight [expr {[dict exists $pairs $inst] ? 2 : 1}]
    if {$chain < 6 && $weight >= ($chain + 1) * $total / 7.0} {
      lappend chains $members
      set members {}
      incr chain
    }
  }
  lappend chains $members

  # Lend a flop with a reset to a stripe that has none
  # A stripe that lies wholly across the compressor, whose flops have no
  # reset, has nothing to end on. It takes the nearest such flop of another
  # stripe that keeps at least one of its own.
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set members [lindex $chains $index]
    if {[llength [chain_ends $members $pairs]] > 0} {
      continue
    }
    set xs [lmap inst $members {[$inst getBBox] xMin}]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set best ""
    set best_distance 0
    for {set other 0} {$other < [llength $chains]} {incr other} {
      set ends [chain_ends [lindex $chains $other] $pairs]
      if {$other == $index || [llength $ends] < 2} {
        continue
      }
      foreach inst $ends {
        set x [[$inst getBBox] xMin]
        set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
          set best_chain $other
        }
      }
    }
    if {$best eq ""} {
      error "scan: no flop with a reset to lend to chain $index"
    }
    set from [lindex $chains $best_chain]
    set from [lreplace $from [lsearch -exact $from $best] [lsearch -exact $from $best]]
    set chains [lreplace $chains $best_chain $best_chain $from]
    set chains [lreplace $chains $index $index [concat $members [list $best]]]
    puts "scan: chain $index takes [$best getName] from chain $best_chain, [format %.1f [expr {$best_distance / double([$block getDefUnits])}]] um outside its stripe"
  }
  lappend chains $flops(pclk)

  # Wire each chain from scan_in to scan_out
  set chain 0
  foreach members $chains {
    set order {}
    foreach inst [serpentine $members] {
      lappend order $inst
      if {[dict exists $pairs $inst]} {
        lappend order [dict get $pairs $inst]
      }
    }

    # End the chain on a flop with a reset
    # The last flop drives scan_out, so a flop that the resets clear keeps
    # scan_out known after reset in the functional mode. The nearest such flop
    # to the chain's end moves there, leaving the synchronizer stages in place.
    set last -1
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $order $index]
      if {[has_reset $inst] && ![dict exists $pairs $inst] && $inst ni $seconds} {
        set last $index
        break
      }
    }
    if {$last < 0} {
      error "scan: chain $chain has no flop with a reset to end on"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [pin_net $inst Q]
    }
    drive_scan_out [$block findBTerm "scan_out\[$chain\]"] $previous
    puts "scan: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName] ([[[lindex $order end] getMaster] getName])"
    incr chain
  }
}
