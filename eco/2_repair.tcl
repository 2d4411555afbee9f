# Polaris-DAS ECO, round 2: buffers to the moved pins

set stage_input 1_pins
source flow/setup.tcl
set block [ord::get_db_block]
set reports $build/reports

set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
source flow/shift_mode.tcl

# Find the clock tree
# Every cell that a clock reaches through buffers, inverters and clock
# gates belongs to the tree, and every flop, latch and macro on it is a sink.
set clock_cells {}
set clock_nets {}
set queue [lmap name {clk pclk} {[$block findBTerm $name] getNet}]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {$net in $clock_nets} {
    continue
  }
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf|sdlclkp|dlclkp)} $master]} {
      lappend clock_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set clock_cells [lsort -unique $clock_cells]

# Hold the frozen cells
# Flops and clock cells keep their size, and every cell of the base keeps its
# place, so that only new cells are placed.
set frozen $clock_cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] || [regexp {__(s?e?df|dl[a-z]*|sdlclkp)} [[$inst getMaster] getName]]} {
    lappend frozen $inst
  }
}
set frozen [lsort -unique $frozen]
foreach inst $frozen {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $clock_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "eco: [llength $frozen] flops and clock cells held, [llength $clock_nets] clock nets"

set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Bring each exit port buffer to its pin
# The port buffers stood at the old pins. Each moves into the free stretch
# east of U1, just under its new pin, and the wire from stage 2 is left to
# design repair.
set moved_pins [split [string trim [read [set stream [open $build/moved_pins.txt]]]] "\n"]
close $stream
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set carried {}
foreach pin $moved_pins {
  set bterm [$block findBTerm $pin]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    set box [$bterm getBBox]
    $buffer setPlacementStatus PLACED
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMax] - 2 * $row_height}]
    lappend carried $buffer
  }
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
puts "eco: [llength $carried] port buffers carried to their pins"

# Route the carried buffers' nets globally
# With every net on a global route, the timer reads the base's wires as the
# base's own repair did, so design repair sees only the new wires.
global_route -start_incremental
foreach buffer $carried {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

# Repair the new wires
# Timing repair runs only where a path misses, since each repair call may
# take the wires off the nets that it studies.
global_route -start_incremental
repair_design_with_scan_free -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
if {[worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap -skip_buffer_removal
}
if {[worst_slack -min] < 0.1} {
  repair_timing -hold -hold_margin 0.1
}
detailed_placement
check_placement -verbose

# Release the base cells
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Count the touched cells and cut their wires
set added 0
set resized 0
set moved 0
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} {
    incr added
  } else {
    lassign [dict get $base $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched_nets $net
    }
  }
}
set removed 0
dict for {name cell} $base {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set touched_nets [lsort -unique $touched_nets]
set cut 0
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cut
  }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved, [expr {$added + $removed + $resized + $moved}] touched"
puts "eco: wires of $cut of [llength $touched_nets] touched nets taken out"
global_route -end_incremental -congestion_report_file $reports/2_repair_congestion.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
  puts "eco: global routes, $scene setup WNS [format %.3f [worst_slack -max -scene $scene]] ns, hold WNS [format %.3f [worst_slack -min -scene $scene]] ns"
}
report_checks -path_delay max -corner slow -to [get_ports thru_out_*] -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/2_repair_exit_paths.rpt

write_db $build/2_repair.odb
