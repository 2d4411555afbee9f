# Polaris-DAS floorplan

set stage_input netlist
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.46
set row_height 2.72

# Size the core
# Each flop is counted at the area of its scan twin, since the twins are
# swapped in before placement. Taps follow the platform rule, one
# tapvpwrvgnd_1 every 28 um of row staggered by 14 um, 1.6% of the free core.
set utilization $::env(CORE_UTILIZATION)
set aspect 1.7
set tap_share 0.016
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regsub {^sky130_fd_sc_hd__(e?df)} $name {sky130_fd_sc_hd__s\1} twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL"} {
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
      incr flops
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set sized_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set sized_height [expr {$row_height * round($core_area / $sized_width / $row_height)}]
puts "floorplan: standard cells [format %.0f $cell_area] um2 with $flops flops at scan size"
puts "floorplan: macros [format %.0f $macro_area] um2"
puts "floorplan: core = (cells + macros x (1 - $tap_share)) / ($utilization - $tap_share) = [format %.0f $core_area] um2"
puts "floorplan: sized core [format %.2f $sized_width] x [format %.2f $sized_height] um after snapping to sites and rows"

# Take the outline from the settings
# Each layout's outline is derived in the specification and fixed from then
# on, so the sizing above is only reported.
lassign $::env(CORE_SIZE) core_width core_height
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, as set"

# Make the die and rows
set margin_x [expr {24 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
set_layers

# Find the macros
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}
set small sky130_sram_1kbyte_1rw1r_32x256_8
set large sky130_sram_2kbyte_1rw1r_32x512_8
set macro(D1) [find_macro $small {^u_laser_delay\W}]
set macro(D2) [find_macro $small {u_bin_delay\W}]
set macro(D3) [find_macro $small {u_bin_laser_delay\W}]
foreach bank {0 1 2 3 4} {
  set macro(U$bank) [find_macro $large "g_bank\\W*${bank}\\W"]
}

# Lay out the macro rows
# Every x and y below is a core coordinate. Port 0 has its data pins on the
# south edge and its address and control pins on the west edge. The north
# row stays upright and the south row is mirrored, so that the data edges
# face the middle band. D2, D3 and U1 are also mirrored in x so that their
# side pins face a channel, and U3 turns its side pins to the open east part.
set small_width 479.78
set small_height 397.5
set large_width 683.1
set large_height 416.54
set centre [expr {$site_width * round($core_width / 2.0 / $site_width)}]
set corridor_width $::env(CORRIDOR_WIDTH)
set corridor_west [expr {$centre - $corridor_width / 2.0}]
set corridor_east [expr {$centre + $corridor_width / 2.0}]
set band_south $large_height
set band_north [expr {$core_height - $large_height}]
set band_middle [expr {($band_south + $band_north) / 2.0}]
set side_channel 120.0

set layout [list \
  D3 0                                            [expr {$core_height - $small_height}] MY \
  U0 [expr {$corridor_west - $large_width}]       [expr {$core_height - $large_height}] R0 \
  U1 $corridor_east                               [expr {$core_height - $large_height}] MY \
  D2 0                                            0                                     R180 \
  U2 [expr {$corridor_west - $large_width}]       0                                     MX \
  U3 $corridor_east                               0                                     R180 \
  D1 $side_channel                                [expr {$band_middle - $small_height / 2.0}] R0 \
  U4 [expr {$core_width - $side_channel - $large_width}] [expr {$band_middle - $large_height / 2.0}] R0 \
]

# Place the macros on the site grid
foreach {label x y orientation} $layout {
  set x [expr {$margin_x + $site_width * round($x / $site_width)}]
  set y [expr {$margin_y + 0.01 * round($y / 0.01)}]
  place_macro -macro_name [$macro($label) getName] -location [list $x $y] -orientation $orientation -exact
  $macro($label) setPlacementStatus FIRM
  puts "floorplan: $label [$macro($label) getName] at [format {%.2f %.2f} $x $y] $orientation"
}

# Keep rows clear around the macros
set halo 15.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Make regions of named cells
proc on_rows {y direction} {
  global margin_y row_height
  set rows [expr {($y - $margin_y) / $row_height}]
  set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  return [expr {$margin_y + $row_height * $rows}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}
proc add_region {name type boxes members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: region $name holds [llength $members] cells"
}

proc insts_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Add the logic that feeds only these cells
# Only registers keep their unit's name in the flat netlist, so a gate joins
# the unit once every load of its outputs belongs to it.
proc with_private_logic {members} {
  set block [ord::get_db_block]
  foreach inst $members {
    set owned([$inst getName]) 1
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists owned([$inst getName])] && [$master getType] eq "CORE" && ![$master isSequential]} {
      lappend candidates $inst
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    set remaining {}
    foreach inst $candidates {
      set private 1
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          set private 0
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![info exists owned([[$load getInst] getName])]} {
              set private 0
              break
            }
          }
        }
      }
      if {$private && $loads > 0} {
        set owned([$inst getName]) 1
        lappend members $inst
        set grown 1
      } else {
        lappend remaining $inst
      }
    }
    set candidates $remaining
  }
  return $members
}
# Reserve the through-bus corridor
# The whole corridor is a region of the bus's own, so that other logic stays
# out while the bus's repeaters can stand anywhere along it. The stages join
# the region only after global placement, because the placer stops on a
# region whose cells are all fixed.
set x1 [expr {$margin_x + $corridor_west}]
set x2 [expr {$margin_x + $corridor_east}]
add_region thru_bus EXCLUSIVE [list [list $x1 $margin_y $x2 [expr {$margin_y + $core_height}]]] {}

# Keep the compressor west of the corridor
# A region is a fence for every other cell too, so the compressor gets a box
# sized for half density between D1's east channel and the corridor, and
# the laser path, the delay lines' logic and the capture flops keep the rest
# of the west.
set compressor_cells [with_private_logic [insts_named {^u_pulse_compressor\W}]]
set compressor_area 0.0
foreach inst $compressor_cells {
  set compressor_area [expr {$compressor_area + [master_area [$inst getMaster]]}]
}
set compressor_density 0.5
set box_west [expr {$margin_x + $side_channel + $small_width + 60.0}]
set box_east [expr {$x1 - 20.0}]
set box_height [expr {min($band_north - $band_south - 2 * ($halo + 60.0), $compressor_area / $compressor_density / ($box_east - $box_west))}]
set box_south [on_rows [expr {$margin_y + $band_middle - $box_height / 2.0}] down]
set box_north [on_rows [expr {$margin_y + $band_middle + $box_height / 2.0}] up]
add_region compressor INCLUSIVE [list [list $box_west $box_south $box_east $box_north]] $compressor_cells
puts "floorplan: compressor [format %.0f $compressor_area] um2 in [format %.0f [expr {$box_east - $box_west}]] x [format %.0f [expr {$box_north - $box_south}]] um"

# Place the pins by the pin order
source [file dirname [info script]]/pin_order.tcl
set pin_order_file $::env(PIN_ORDER)
set pin_groups [read_pin_order $pin_order_file]
check_pin_order $pin_groups $pin_order_file
foreach group $pin_groups {
  place_pin_group {*}$group
}

# Insert taps by the platform rule
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -tap_prefix TAP_

# Set the through-bus stages in place
# Stage 1 stands in rows above the entry pins and stage 2 in rows under the
# north macros, each in the order of its pins. Both stay fixed through
# global placement and are legalized with the rest. This comes after the
# taps, since tapcell leaves out the sites under fixed cells.
proc port_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
  }
  return ""
}
proc place_stage {flops pin first_row rise} {
  global x1 x2 site_width row_height
  set keyed {}
  foreach inst $flops {
    set bterm [port_of $inst $pin]
    if {$bterm eq ""} {
      error "floorplan: [$inst getName] has no port on $pin"
    }
    set box [$bterm getBBox]
    lappend keyed [list $inst [expr {[$box xMin] + [$box xMax]}]]
  }
  set width [[[lindex $flops 0] getMaster] getWidth]
  set pitch [expr {[to_dbu [expr {4 * $site_width}]] + $width}]
  set start [to_dbu [expr {$x1 + 5.0}]]
  set per_row [expr {([to_dbu [expr {$x2 - 5.0}]] - $start) / $pitch}]
  set index 0
  foreach item [lsort -integer -index 1 $keyed] {
    set inst [lindex $item 0]
    set row [expr {$index / $per_row}]
    set x [expr {$start + ($index % $per_row) * $pitch}]
    set y [to_dbu [expr {$first_row + $rise * $row * $row_height}]]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "floorplan: [llength $flops] flops set in [expr {($index + $per_row - 1) / $per_row}] rows from y [format %.2f $first_row] um"
}
set stage1_row [expr {$margin_y + 2 * $row_height}]
set stage2_row [expr {$margin_y + $row_height * floor(($band_north - $halo) / $row_height) - 2 * $row_height}]
place_stage [insts_named {^u_thru_bus\W+stage1_}] D $stage1_row 1
place_stage [insts_named {^u_thru_bus\W+stage2_}] Q $stage2_row -1

# Set the read capture flops at the macro pins
# The SRAM outputs may drive only 0.028 pF, about 150 um of wire, and their
# data come half a period late, so each capture flop starts just beyond the
# halo in front of its output pin and stays fixed through global placement.
set captured 0
foreach label [lsort [array names macro]] {
  set inst $macro($label)
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set north [expr {abs([$pin yMax] - [$box yMax]) < abs([$pin yMin] - [$box yMin])}]
    set stack 0
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![[$flop getMaster] isSequential]} {
        continue
      }
      set x [expr {([$pin xMin] + [$pin xMax] - [[$flop getMaster] getWidth]) / 2}]
      if {$north} {
        set y [to_dbu [on_rows [expr {[$box yMax] / double($dbu) + $halo + $row_height}] up]]
        set y [expr {$y + $stack * [to_dbu $row_height]}]
      } else {
        set y [to_dbu [on_rows [expr {[$box yMin] / double($dbu) - $halo - 2 * $row_height}] down]]
        set y [expr {$y - $stack * [to_dbu $row_height]}]
      }
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      incr stack
      incr captured
    }
  }
}
puts "floorplan: $captured read capture flops set at their macro pins"

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

# Report the utilization
set tap_area 0.0
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr taps
  }
}
set achieved [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: $taps taps, [format %.0f $tap_area] um2, [format %.2f [expr {100.0 * $tap_area / ($core_width * $core_height - $macro_area)}]]% of the free core"
puts "floorplan: utilization [format %.2f [expr {100.0 * $achieved}]]% (cells at scan size, taps and macros over the core)"

# Build the power grid
source [file dirname [info script]]/pdn.tcl

# Save the floorplan
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
