# clk tree by level and region

# TREE_DB names the layout and TREE_RUN its label. TREE_CSV, if given,
# takes one line for every tree cell and sink.
set tree_db $::env(TREE_DB)
set run [expr {[info exists ::env(TREE_RUN)] ? $::env(TREE_RUN) : "tree"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set clock clk

# Read the corners and the layout
define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram $srams {
  set view [file dirname $tree_db]/views/${sram}_TT_1p8V_25C.lib
  if {![file exists $view]} {
    set view $sram_dir/lib/${sram}_TT_1p8V_25C.lib
  }
  read_liberty -corner slow $view
  read_liberty -corner fast $view
}
read_db $tree_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "tree: $run reads $tree_db"

# Time the tree as scripts/check_clock_tree.tcl does
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer met4
estimate_parasitics -placement
sta::worst_slack_cmd max

proc late_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# Die grid and bands along x, in um
# The bands follow the floorplan: D1 and the west macros, the compressor
# channel up to the through-bus corridor, the corridor, and the east.
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set band_edges {670.82 1401.44 1601.44}
set band_names {west compressor corridor east}

proc band_of {x} {
  global band_edges band_names
  set index 0
  foreach edge $band_edges {
    if {$x < $edge} {
      break
    }
    incr index
  }
  return [lindex $band_names $index]
}

proc grid_of {x y} {
  global die_x die_y
  set column [lindex {W C E} [expr {min(2, int(3 * $x / $die_x))}]]
  set row [lindex {S M N} [expr {min(2, int(3 * $y / $die_y))}]]
  return $row$column
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Take the arrival of the rising clk edge at a tree cell's output
# Behind an odd count of inverters that edge falls. The other edge comes
# half a period later, so the earlier of the two is the one wanted.
proc edge_arrival {pin} {
  return [expr {min([sta::time_sta_ui [$pin arrival rise max]], [sta::time_sta_ui [$pin arrival fall max]])}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc short_master {inst} {
  return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

# Walk the tree from the clk port
# Clock inverters, buffers and gates are tree cells; every other load is a
# sink. Each tree cell keeps its level, counted from 1 at the root.
proc is_tree_cell {inst} {
  return [regexp {__(clkinv|clkbuf|inv|buf|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]
}

set root_net [[$block findBTerm $clock] getNet]
set frontier [list [list $root_net 0 "" port]]
set tree_cells {}
set sink_pins {}
while {[llength $frontier] > 0} {
  set next {}
  foreach item $frontier {
    lassign $item net level gate parent
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        set cell_level [expr {$level + 1}]
        set name [$inst getName]
        set level_of($name) $cell_level
        set parent_of($name) $parent
        set cell_gate $gate
        if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
          set cell_gate [plain $name]
        }
        set gate_of($name) $cell_gate
        lappend tree_cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $cell_level $cell_gate $name]
          }
        }
      } else {
        lappend sink_pins [list $iterm $level $gate]
      }
    }
  }
  set frontier $next
}
puts "tree: $run has [llength $tree_cells] tree cells and [llength $sink_pins] sinks"

# Count the tree cells by level and master
set masters {}
foreach inst $tree_cells {
  set key "$level_of([$inst getName]) [short_master $inst]"
  dict incr masters $key
}
puts "tree: $run cells by level and master"
foreach key [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 0] - [lindex $b 0]}]
    return [expr {$order != 0 ? $order : [string compare [lindex $a 1] [lindex $b 1]]}]
  }}} [dict keys $masters]] {
  puts [format "tree: %s level %2d %-14s %5d" $run {*}$key [dict get $masters $key]]
}

# Time every sink and find its depth and leaf
set latest_time -1
set depths {}
set leaf_loads {}
set group_times {}
set children {}
set csv {}
foreach item $sink_pins {
  lassign $item iterm level gate
  set inst [$iterm getInst]
  set pin_name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
  set pin [sta::db_to_sta_pin $iterm]
  set time [late_arrival $pin $clock]
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
  } else {
    lassign [centre $inst] x y
  }
  dict incr depths $level
  set group [expr {$gate ne "" ? "behind $gate" : ([string match sky130_sram* [[$inst getMaster] getName]] ? "SRAM clock pins" : "ungated registers")}]
  if {$time ne ""} {
    dict lappend group_times $group [list $time $level]
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
    }
  }
  dict lappend leaf_loads $driver [list $x $y]
  lappend csv [list sink $pin_name [short_master $inst] $level [format %.2f $x] [format %.2f $y] [format %.4f $time] $driver]
  if {$time ne "" && $time > $latest_time} {
    set latest_time $time
    set latest_pin $iterm
    set latest_name $pin_name
  }
}

puts "tree: $run sinks by group"
foreach group [lsort [dict keys $group_times]] {
  set times [lsort -real -index 0 [dict get $group_times $group]]
  set levels [lsort -integer -unique [lmap item $times {lindex $item 1}]]
  puts [format "tree: %s %-44s %5d sinks, %.3f to %.3f ns, depth %s" $run $group [llength $times] \
          [lindex $times 0 0] [lindex $times end 0] [join $levels ,]]
}

# Count the cells that drive a single tree cell
# Such a cell only pads its branch.
set padding {}
foreach inst $tree_cells {
  set name [$inst getName]
  if {$parent_of($name) ne "port"} {
    dict lappend children $parent_of($name) $name
  }
}
foreach inst $tree_cells {
  set name [$inst getName]
  if {[dict exists $children $name] && [llength [dict get $children $name]] == 1 && ![dict exists $leaf_loads $name]} {
    dict incr padding $level_of($name)
  }
}
puts "tree: $run cells driving one tree cell alone, by level: [join [lmap level [lsort -integer [dict keys $padding]] {format %d:%d $level [dict get $padding $level]}] {, }]"

puts "tree: $run sinks by depth (tree cells above them)"
foreach level [lsort -integer [dict keys $depths]] {
  puts [format "tree: %s depth %2d %5d sinks" $run $level [dict get $depths $level]]
}

# Report the leaves by region
# A leaf drives sinks alone. Its fanout and span go to the region of its
# own place.
set by_region {}
foreach inst $tree_cells {
  set name [$inst getName]
  if {![dict exists $leaf_loads $name]} {
    continue
  }
  lassign [centre $inst] x y
  set loads [dict get $leaf_loads $name]
  set xs [lsort -real [lmap point $loads {lindex $point 0}]]
  set ys [lsort -real [lmap point $loads {lindex $point 1}]]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  foreach region [list [band_of $x] [grid_of $x $y]] {
    dict lappend by_region $region [list [llength $loads] $span $level_of($name)]
  }
}
puts [format "tree: %s %-11s %6s %7s %8s %9s %6s" $run region leaves sinks fanout span_um level]
foreach region [concat $band_names {SW SC SE MW MC ME NW NC NE}] {
  if {![dict exists $by_region $region]} {
    continue
  }
  set leaves [dict get $by_region $region]
  set count [llength $leaves]
  set sinks [tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 0}]]
  set span [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 1}]] / $count}]
  set level [expr {double([tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 2}]]) / $count}]
  puts [format "tree: %s %-11s %6d %7d %8.2f %9.1f %6.2f" $run $region $count $sinks [expr {double($sinks) / $count}] $span $level]
}

# Trace the longest branch back to the port
puts [format "tree: %s latest sink %s at %.3f ns" $run $latest_name $latest_time]
set branch {}
set iterm $latest_pin
while {1} {
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    break
  }
  set inst [$driver getInst]
  set pin [sta::db_to_sta_pin $driver]
  set arrival [edge_arrival $pin]
  set branch [linsert $branch 0 [list $inst $arrival [llength [$net getITerms]]]]
  set iterm ""
  foreach input [$inst getITerms] {
    if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] ni {POWER GROUND}} {
      set iterm $input
    }
  }
  if {$iterm eq ""} {
    break
  }
}

set port_box [[$block findBTerm $clock] getBBox]
set last_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set last_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set length 0.0
puts [format "tree: %s %-5s %-34s %-10s %9s %9s %4s %8s %8s" $run level cell master x_um y_um fo step_um out_ns]
puts [format "tree: %s %-5s %-34s %-10s %9.2f %9.2f" $run port $clock "" $last_x $last_y]
foreach step $branch {
  lassign $step inst arrival fanout
  lassign [centre $inst] x y
  set step_length [expr {abs($x - $last_x) + abs($y - $last_y)}]
  set length [expr {$length + $step_length}]
  puts [format "tree: %s %-5s %-34s %-10s %9.2f %9.2f %4d %8.1f %8.3f" $run $level_of([$inst getName]) [plain [$inst getName]] \
          [short_master $inst] $x $y [expr {$fanout - 1}] $step_length $arrival]
  lassign [list $x $y] last_x last_y
}
lassign [$latest_pin getAvgXY] found x y
if {$found} {
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
} else {
  lassign [centre [$latest_pin getInst]] x y
}
set step_length [expr {abs($x - $last_x) + abs($y - $last_y)}]
set length [expr {$length + $step_length}]
puts [format "tree: %s %-5s %-34s %-10s %9.2f %9.2f %4s %8.1f %8.3f" $run sink [string range $latest_name 0 33] \
        [short_master [$latest_pin getInst]] $x $y "" $step_length $latest_time]
puts [format "tree: %s longest branch %d cells, %.1f um from the port along x and y, %.3f ns" $run [llength $branch] $length $latest_time]

# List the registers that the last leaf drives
set leaf [lindex $branch end 0]
puts "tree: $run sinks of the last leaf [$leaf getName]"
foreach output [$leaf getITerms] {
  if {![$output isOutputSignal]} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    lassign [centre [$load getInst]] x y
    puts [format "tree: %s   %-44s %9.2f %9.2f" $run [plain [[$load getInst] getName]] $x $y]
  }
}

# Write the tree cells and sinks
if {[info exists ::env(TREE_CSV)]} {
  foreach inst $tree_cells {
    lassign [centre $inst] x y
    set pin ""
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set pin [sta::db_to_sta_pin $output]
      }
    }
    lappend csv [list cell [plain [$inst getName]] [short_master $inst] $level_of([$inst getName]) [format %.2f $x] [format %.2f $y] \
                   [format %.4f [edge_arrival $pin]] ""]
  }
  set sink [open $::env(TREE_CSV) w]
  puts $sink "kind,name,master,level,x_um,y_um,late_ns,driver"
  foreach row $csv {
    puts $sink [join $row ,]
  }
  close $sink
  puts "tree: $run wrote $::env(TREE_CSV)"
}
