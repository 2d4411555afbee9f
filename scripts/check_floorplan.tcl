# Floorplan and scan check

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/polaris_das"}]
set place_def [expr {[info exists ::env(PLACE_DEF)] ? $::env(PLACE_DEF) : "$build/2_place.def"}]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build/1_floorplan.def"}]
set setup_script [file join [file dirname [info script]] .. flow setup.tcl]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# Read the layout's own targets
# These have no default here. A layout whose settings leave one out stops the
# check, so that it is never held to another layout's numbers.
proc target {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "check: ERROR $name is not set, give it in the layout's settings"
    exit 1
  }
  return [string trim $::env($name)]
}

proc size_target {name} {
  set value [target $name]
  if {![string is double -strict $value] || $value <= 0} {
    puts "check: ERROR $name is '$value', not a positive number"
    exit 1
  }
  return [expr {double($value)}]
}

set target_utilization [size_target FLOORPLAN_CHECK_UTILIZATION]
set corridor_width [size_target CORRIDOR_WIDTH]
set least_free_east [size_target FLOORPLAN_CHECK_FREE_EAST]
set apb_side [target FLOORPLAN_CHECK_APB_SIDE]
if {$apb_side ni {west east}} {
  puts "check: ERROR FLOORPLAN_CHECK_APB_SIDE is '$apb_side', not west or east"
  exit 1
}

# Set the shared targets
set utilization_tolerance 1.0
set least_channel 60.0
set entry_reach 30.0
set chain_spread 0.02
set top_layer met4

set failures 0
proc report {passed name detail} {
  global failures
  if {$passed} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr failures
  }
}

# Read the placed design
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $place_def
puts "check: read $place_def"

# Apply a test case on top
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  read_def -incremental $::env(CHECK_CASE)
  puts "check: applied the test case $::env(CHECK_CASE)"
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set centre [expr {($core_x1 + $core_x2) / 2.0}]

proc box_um {box} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Check the utilization at the floorplan stage
# Flops count at the area of their scan twin, as in the floorplan.
set cell_area 0.0
set source [open $floorplan_def]
set in_components 0
while {[gets $source line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    regsub {^sky130_fd_sc_hd__(e?df)} $master_name {sky130_fd_sc_hd__s\1} twin_name
    set master [$db findMaster $twin_name]
    if {$master eq "NULL"} {
      set master [$db findMaster $master_name]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
close $source
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
report [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  "[format %.2f $utilization]% at the floorplan stage, target $target_utilization% +- $utilization_tolerance"
set aspect [expr {($core_x2 - $core_x1) / ($core_y2 - $core_y1)}]
report [expr {abs($aspect - 1.7) <= 0.05}] aspect "core [format %.1f [expr {$core_x2 - $core_x1}]] x [format %.1f [expr {$core_y2 - $core_y1}]] um, [format %.2f $aspect]:1"

# Find the macros by master and name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set small sky130_sram_1kbyte_1rw1r_32x256_8
set large sky130_sram_2kbyte_1rw1r_32x512_8
set expected {
  D1 small {^u_laser_delay\W}       middle R0
  D2 small {u_bin_delay\W}          south  R180
  D3 small {u_bin_laser_delay\W}    north  MY
  U0 large {g_bank\W*0\W}           north  R0
  U1 large {g_bank\W*1\W}           north  MY
  U2 large {g_bank\W*2\W}           south  MX
  U3 large {g_bank\W*3\W}           south  R180
  U4 large {g_bank\W*4\W}           middle R0
}

# Check the macro rows and orientations
set grid [expr {round(0.005 * $dbu)}]
foreach {label size pattern row orientation} $expected {
  set found [find_macro [set $size] $pattern]
  if {[llength $found] != 1} {
    report 0 "macro $label" "[llength $found] instances match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set macro($label) $inst
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set at_top [expr {abs($y2 - $core_y2) < 0.01}]
  set at_bottom [expr {abs($y1 - $core_y1) < 0.01}]
  set actual_row [expr {$at_top ? "north" : ($at_bottom ? "south" : "middle")}]
  set actual_orientation [$inst getOrient]
  set on_grid [expr {[$inst getLocation] eq [list [expr {[lindex [$inst getLocation] 0] / $grid * $grid}] [expr {[lindex [$inst getLocation] 1] / $grid * $grid}]]}]
  report [expr {$actual_row eq $row && $actual_orientation eq $orientation && $on_grid}] "macro $label" \
    "[$inst getName] in the $actual_row row, $actual_orientation (wanted $row, $orientation)"
}

# Check the order of the rows
proc west_of {a b} {
  global macro
  if {![info exists macro($a)] || ![info exists macro($b)]} {
    return 0
  }
  return [expr {[[$macro($a) getBBox] xMax] <= [[$macro($b) getBBox] xMin]}]
}
report [expr {[west_of D3 U0] && [west_of U0 U1] && [west_of D2 U2] && [west_of U2 U3] && [west_of D1 U4]}] "macro order" \
  "north D3 U0 U1, south D2 U2 U3, middle D1 U4, west to east"

# Check the corridor
set corridor_x1 [expr {$centre - $corridor_width / 2.0}]
set corridor_x2 [expr {$centre + $corridor_width / 2.0}]
set macro_in_corridor {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$x1 < $corridor_x2 - 0.5 && $x2 > $corridor_x1 + 0.5} {
      lappend macro_in_corridor [$inst getName]
    }
  }
}
report [expr {[llength $macro_in_corridor] == 0}] "corridor macros" \
  "no macro in x [format %.1f $corridor_x1] to [format %.1f $corridor_x2] um ([llength $macro_in_corridor] found)"

# Check the cells in the corridor
# Only the bus's own stages and the repeaters that joined its region may
# stand there.
set strangers {}
set thru_count 0
set repeaters 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2.0}]
  if {$x > $corridor_x1 && $x < $corridor_x2} {
    set group [$inst getGroup]
    if {[regexp {^u_thru_bus\W+stage[12]_} [$inst getName]]} {
      incr thru_count
    } elseif {$group ne "NULL" && [string match thru_* [$group getName]]} {
      incr repeaters
    } else {
      lappend strangers [$inst getName]
    }
  }
}
report [expr {[llength $strangers] == 0}] "corridor cells" \
  "$thru_count through-bus flops, $repeaters of their repeaters and [llength $strangers] other cells in the corridor [lrange $strangers 0 4]"

set band_top [expr {$core_y2 - [[$db findMaster $large] getHeight] / double($dbu)}]
set band_bottom [expr {$core_y1 + [[$db findMaster $large] getHeight] / double($dbu)}]
set misplaced {}
set stages(1) 0
set stages(2) 0
foreach inst [$block getInsts] {
  if {![regexp {^u_thru_bus\W+stage([12])_} [$inst getName]]} {
    continue
  }
  set stage [regexp -inline {stage[12]} [$inst getName]]
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set inside [expr {$x1 >= $corridor_x1 && $x2 <= $corridor_x2}]
  if {$stage eq "stage1"} {
    set inside [expr {$inside && $y2 <= $band_bottom}]
    incr stages(1)
  } else {
    set inside [expr {$inside && $y1 >= ($core_y1 + $core_y2) / 2.0 && $y2 <= $band_top}]
    incr stages(2)
  }
  if {!$inside} {
    lappend misplaced [$inst getName]
  }
}
report [expr {[llength $misplaced] == 0 && $stages(1) == 129 && $stages(2) == 129}] "corridor stages" \
  "$stages(1) stage 1 flops at the entry and $stages(2) stage 2 flops on the north side of the middle band, [llength $misplaced] astray"

# Check the compressor region
set astray 0
set compressor 0
foreach inst [$block getInsts] {
  if {[regexp {^u_pulse_compressor\W} [$inst getName]]} {
    incr compressor
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$x2 > $corridor_x1} {
      incr astray
    }
  }
}
report [expr {$compressor > 0 && $astray == 0}] "compressor region" "$compressor compressor registers, $astray east of the corridor's west side"

# Check the free east stretch of the north row
set north_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$y2 > $band_top + 0.01} {
      set north_east [expr {max($north_east, $x2)}]
    }
  }
}
set free_east [expr {$core_x2 - $north_east}]
report [expr {$free_east >= $least_free_east}] "north row east stretch" \
  "[format %.1f $free_east] um free of macros up to the east edge, at least $least_free_east"

# Check the channel in front of every pin edge in use
# An edge is in use when at least three of its signal pins carry nets that
# no tie cell drives.
proc edge_of {inst iterm} {
  set box [$iterm getBBox]
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  lassign [box_um $box] px1 py1 px2 py2
  set distances [list west [expr {$px1 - $x1}] east [expr {$x2 - $px2}] south [expr {$py1 - $y1}] north [expr {$y2 - $py2}]]
  set best ""
  set least 1e9
  foreach {edge distance} $distances {
    if {$distance < $least} {
      set least $distance
      set best $edge
    }
  }
  return $best
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {conb} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  array unset used
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2 || [tied $net]} {
      continue
    }
    incr used([edge_of $inst $iterm])
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  foreach edge [lsort [array names used]] {
    if {$used($edge) < 3} {
      continue
    }
    switch $edge {
      north { set room [expr {$core_y2 - $y2}] }
      south { set room [expr {$y1 - $core_y1}] }
      east  { set room [expr {$core_x2 - $x2}] }
      west  { set room [expr {$x1 - $core_x1}] }
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      lassign [box_um [$other getBBox]] ox1 oy1 ox2 oy2
      switch $edge {
        north { if {$ox1 < $x2 && $ox2 > $x1 && $oy1 >= $y2} { set room [expr {min($room, $oy1 - $y2)}] } }
        south { if {$ox1 < $x2 && $ox2 > $x1 && $oy2 <= $y1} { set room [expr {min($room, $y1 - $oy2)}] } }
        east  { if {$oy1 < $y2 && $oy2 > $y1 && $ox1 >= $x2} { set room [expr {min($room, $ox1 - $x2)}] } }
        west  { if {$oy1 < $y2 && $oy2 > $y1 && $ox2 <= $x1} { set room [expr {min($room, $x1 - $ox2)}] } }
      }
    }
    report [expr {$room >= $least_channel}] "channel [$inst getName] $edge" \
      "$used($edge) pins in use, [format %.1f $room] um clear, at least $least_channel"
  }
}

# Check the pin sides
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  set least 1e18
  foreach {side distance} $distances {
    if {$distance < $least} {
      set least $distance
      set best $side
    }
  }
  return $best
}
proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
}

set entry_x1 1e9
set entry_x2 -1e9
set exit_x1 1e9
set exit_x2 -1e9
set entry_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set x [pin_x $bterm]
  if {[string match thru_in_* $name]} {
    lappend entry_pins $bterm
    set entry_x1 [expr {min($entry_x1, $x)}]
    set entry_x2 [expr {max($entry_x2, $x)}]
  }
  if {[string match thru_out_* $name]} {
    set exit_x1 [expr {min($exit_x1, $x)}]
    set exit_x2 [expr {max($exit_x2, $x)}]
  }
}

# Bound the APB and scan pins
# The base keeps them west of the through-bus entry. East of the corridor
# they must clear U3, the east end of the south row.
if {$apb_side eq "west"} {
  set apb_x1 -1e9
  set apb_x2 $entry_x1
} else {
  set apb_x1 [expr {[info exists macro(U3)] ? [lindex [box_um [$macro(U3) getBBox]] 2] : 1e9}]
  set apb_x2 1e9
}

set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  set x [pin_x $bterm]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  switch -glob $name {
    adc_*      { set good [expr {$side eq "west"}] }
    phase_*    { set good [expr {$side eq "east"}] }
    thru_in_*  { set good [expr {$side eq "south" && $x > $corridor_x1 && $x < $corridor_x2}] }
    thru_out_* { set good [expr {$side eq "north" && $x > $corridor_x1 && $x < $corridor_x2}] }
    clk - rst_n { set good [expr {$side eq "south" && $x < $entry_x1 && $x > $entry_x1 - 30.0}] }
    default    { set good [expr {$side eq "south" && $x > $apb_x1 && $x < $apb_x2}] }
  }
  if {!$good} {
    lappend wrong "$name ($side)"
  }
}
report [expr {[llength $wrong] == 0}] "pin sides" "[llength [$block getBTerms]] ports, [llength $wrong] on the wrong side [lrange $wrong 0 5]"
set entry_middle [expr {($entry_x1 + $entry_x2) / 2.0}]
set exit_middle [expr {($exit_x1 + $exit_x2) / 2.0}]
report [expr {abs($entry_middle - $centre) < 10.0 && abs($exit_middle - $centre) < 10.0}] "through-bus pins" \
  "entry centred at [format %.1f $entry_middle] um and exit at [format %.1f $exit_middle] um, core centre [format %.1f $centre]"

# Check that clk and rst_n stand beside the entry
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set beside 1
set placements {}
foreach name {clk rst_n} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength $entry_pins] == 0} {
    set beside 0
    lappend placements "$name unplaced"
    continue
  }
  lassign [pin_centre $bterm] x y
  set distance 1e9
  foreach entry $entry_pins {
    lassign [pin_centre $entry] entry_x entry_y
    set gap [expr {hypot($entry_x - $x, $entry_y - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $entry
    }
  }
  set side [pin_side $bterm]
  set entry_side [pin_side $nearest]
  if {$distance > $entry_reach || $side ne $entry_side} {
    set beside 0
  }
  if {$side eq $entry_side} {
    lappend placements "$name [format %.1f $distance] um from [$nearest getName] on the $side edge"
  } else {
    lappend placements "$name on the $side edge, [format %.1f $distance] um from [$nearest getName] on the $entry_side edge"
  }
}
report $beside "clock and reset pins" "[join $placements {, }], at most $entry_reach um"

# Check the layers
set allowed {met1 met2 met3 met4}
set high {}
foreach layer [lsort -unique $layers] {
  if {$layer ni $allowed} {
    lappend high "pin on $layer"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $allowed && $layer ni {li1}} {
        lappend high "[$net getName] on $layer"
      }
    }
  }
}
set source [open $setup_script]
set settings [read $source]
close $source
set ranges [regexp -all -inline {set_routing_layers\s+-signal\s+(\S+)\s+-clock\s+(\S+)} $settings]
if {[llength $ranges] == 0} {
  lappend high "no set_routing_layers in the flow set-up"
}
foreach {line signal clock} $ranges {
  foreach range [list $signal $clock] {
    if {[lindex [split $range -] end] ne $top_layer} {
      lappend high "routing range $range"
    }
  }
}
report [expr {[llength [lsort -unique $high]] == 0}] "layers" "signals and supplies on met1 to met4 [lrange [lsort -unique $high] 0 4]"

# Trace the chains
# A hop runs from a flop's Q, through any repair buffers or inverter pairs,
# to the next SCD.
proc scan_loads {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current in $seen} {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)} [[$inst getMaster] getName]]} {
        foreach output [list [$inst findITerm X] [$inst findITerm Y]] {
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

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
      if {[$iterm isOutputSignal]} {
        foreach input {CLK A} {
          set pin [[$iterm getInst] findITerm $input]
          if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            set root [clock_root [$pin getNet]]
            break
          }
        }
      }
    }
  }
  set clock_root_cache($net) $root
  return $root
}

# Count the scan flops
# Spare flops of the scan family stay off the chains until a metal fix
# joins one, so they are counted apart.
set scan_flops 0
set spare_scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [regexp {__se?df} [[$inst getMaster] getName]]} {
    if {[string match spare_c* [$inst getName]]} {
      incr spare_scan_flops
    } else {
      incr scan_flops
    }
  }
}
puts "check: $spare_scan_flops spare scan flops left off the chains"
set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted [expr {$chain < 7 ? "clk" : "pclk"}]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  set length 0
  set domains {}
  set ended ""
  set last ""
  set broken ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set broken "[llength $loads] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set next [lindex $loads 0]
    if {[string match "*dbBTerm*" $next]} {
      set ended [$next getName]
      break
    }
    set last $next
    incr length
    lappend domains [clock_root [[$next findITerm CLK] getNet]]
    set net [[$next findITerm Q] getNet]
  }
  set domains [lsort -unique $domains]
  set last_name [expr {$last eq "" ? "" : [$last getName]}]
  set first_stage [regexp {\Wstage1(\$.*)?$} $last_name]
  set reset_end [expr {$last ne "" && ([[$last getMaster] findMTerm RESET_B] ne "NULL" || [[$last getMaster] findMTerm SET_B] ne "NULL")}]
  set good [expr {$broken eq "" && $ended eq "scan_out\[$chain\]" && $domains eq [list $wanted] && !$first_stage && $reset_end}]
  report $good "chain $chain" "$length flops on [join $domains {, }], scan_in\[$chain\] to [expr {$ended eq {} ? {nowhere} : $ended}], last flop [expr {$reset_end ? {with} : {without}}] a reset $broken"
  incr chained $length
  if {$chain < 7} {
    lappend lengths $length
  }
}
report [expr {$chained == $scan_flops}] "chain coverage" "$chained of $scan_flops scan flops on a chain"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
report [expr {$longest - $shortest <= max(2, $chain_spread * $longest)}] "chain balance" \
  "clk chains hold $shortest to $longest flops"

# Check the scan enable tree
set scan_enable [[$block findBTerm scan_en] getNet]
set fanout [llength [$scan_enable getITerms]]
report [expr {$fanout <= 64}] "scan enable tree" "scan_en drives $fanout pins directly"

# Report the verdict
if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
