# Polaris-DAS clock tree

set stage_input 2_place
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Print the clk latency at both corners
proc report_tree {label} {
  puts "cts: clk latency $label"
  foreach corner {slow fast} {
    report_clock_latency -clock clk -corner $corner -digits 3
  }
}

# Buffer the bare ports
# Most ports reach logic directly after placement, and sign-off wants a
# buffer at every port that switches. Each port other than the clocks gets
# a buffer at its pin unless buffers alone already stand on its net. The
# port keeps its own net, with only the buffer on it, because the netlist
# writer joins any net that bears a port's name to that port.
proc port_is_bare {bterm net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
      if {![regexp {__(clk)?buf_} [$driver getName]]} {
        return 1
      }
      continue
    }
    incr loads
    if {[$bterm getIoType] eq "INPUT" && ![regexp {__(clk)?(buf|inv|dlybuf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return [expr {[$bterm getIoType] eq "OUTPUT" && $loads > 0}]
}

set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set core [$block getCoreArea]
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
    continue
  }
  if {![port_is_bare $bterm $net]} {
    continue
  }
  set index [llength $buffered]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$index]
  set logic_net [odb::dbNet_create $block port_logic_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $logic_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $logic_net
  } else {
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm X] connect $net
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 5000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffered [$bterm getName]
}
global_connect

# Keep the cells with npc at their edges apart
# conb_1 and and2_0 abutting some neighbours (o21ai_0, o21ai_1) break npc.2
# in the DRC deck, so both get a site of room on each side before every
# legalization.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
puts "cts: buffered [llength $buffered] bare ports: $buffered"

# Drop the placement regions
# Clock and repair cells join no group, so the legalizer keeps them out of
# both regions. With the regions in place every clock cell of the west half
# stood east of the corridor, up to 1.5 mm from its sinks, and the tree reached
# 3.6 ns. The regions only served global placement.
foreach group [$block getGroups] {
  puts "cts: dropping group [$group getName]"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Build the trees
# Inverters take half the delay of a clock buffer at the slow corner. Even
# so the builder pads every branch to match the SRAMs and read capture flops
# in the far west, 3.2 mm of wire from the clk pin, and reached 3.51 ns with
# its own slew aim. A sharper aim of 0.18 ns gives fewer padding stages and
# about 3.1 ns. The skew bound keeps it from spending skew on slack. The
# coefficient words behind their clock gates were one cluster of 32 flops
# each, 140 um across, and reached 0.18 ns of clock slew at tt against the
# limit of 0.15 ns, so a cluster spans at most 60 um.
#
# Below a clk period of about 13 ns the builder fills each leaf cluster up
# to that span (9 to 10 sinks over 50 um, against 5 to 6 over 34 um at
# 13.333 ns). The slower leaves then take padding stages up the tree, which
# reached 3.28 ns at 11.111 ns. A faster grade sets CTS_CLUSTER_DIAMETER to
# bring its clusters back to the release's size.
proc build_tree {diameter size} {
  set options [list -sink_clustering_max_diameter $diameter]
  if {$size ne ""} {
    lappend options -sink_clustering_size $size
  }
  if {[info exists ::env(CTS_CLONE_GATES)] && $::env(CTS_CLONE_GATES) eq "1"} {
    source $::env(TRIAL_HOOK)
    lappend options {*}[gate_copy_options]
  }
  clock_tree_synthesis -max_skew 0.3 -max_slew 0.18 {*}$options -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
}

# Return the latest clk arrival at a sink at the slow corner, in ns
proc clk_latest {} {
  estimate_parasitics -placement
  set sinks [concat [all_registers -clock clk -clock_pins] \
               [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]]
  set latest 0.0
  foreach pin $sinks {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
        set latest [expr {max($latest, [$path arrival] * 1e9)}]
      }
    }
    $paths finish
  }
  return $latest
}

# Return the capacitance of the clock nets in pF, pins and wire
# The placement estimate leaves clock nets without wire, so each net's wire
# is its pins' rectilinear spanning tree at the capacitance of met3, the
# platform's clock layer (0.215 fF/um). The nets run from the clock ports
# through buffers, inverters and gates.
proc clock_network_capacitance {} {
  set block [ord::get_db_block]
  set corner [sta::find_corner slow]
  set per_um 2.14962e-4
  set dbu [$block getDbUnitsPerMicron]
  set queue {}
  foreach port {clk pclk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  set total 0.0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set points {}
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {clkbuf|clkinv|clkdlybuf|dlclkp|__buf_|__inv_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    set pins [sta::Net_pin_capacitance [sta::find_net [$net getName]] $corner max]
    set total [expr {$total + $pins * 1e12 + $per_um * [spanning_length $points] / $dbu}]
  }
  return $total
}

# Return the rectilinear spanning tree length of a list of points
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set best [lrepeat $count Inf]
  set inside [lrepeat $count 0]
  lset best 0 0.0
  set length 0.0
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && ($pick < 0 || [lindex $best $i] < [lindex $best $pick])} {
        set pick $i
      }
    }
    lset inside $pick 1
    set length [expr {$length + [lindex $best $pick]}]
    lassign [lindex $points $pick] px py
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i]} {
        lassign [lindex $points $i] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < [lindex $best $i]} {
          lset best $i $distance
        }
      }
    }
  }
  return $length
}

# Keep the shortest of several trees
# The builder's tree turns over on small changes of the placement: 20 flops
# moved by one site took the same settings from 2.78 to 3.42 ns. With
# CTS_TRIALS set, each leaf span and size is built, timed and taken back,
# and the shortest is built again, which gives the same tree. With
# CTS_TRIAL_PICK at capacitance, the trial with the least clock-network
# capacitance among those under the stop is built instead.
set diameter $::env(CTS_CLUSTER_DIAMETER)
set size ""
set pick_capacitance [expr {[info exists ::env(CTS_TRIAL_PICK)] && $::env(CTS_TRIAL_PICK) eq "capacitance"}]
if {$::env(CTS_TRIALS) ne ""} {
  source $::env(TRIAL_HOOK)
  set best ""
  set trials {}
  foreach {trial_diameter trial_size} $::env(CTS_TRIALS) {
    if {$trial_size eq "open"} {
      set trial_size ""
    }
    estimate_parasitics -placement
    if {$pick_capacitance} {
      lassign [try_and_undo {
        build_tree $trial_diameter $trial_size
        list [clk_latest] [clock_network_capacitance]
      }] latest capacitance
      puts [format "cts: trial span %s um, size %s: clk latest %.3f ns, clock nets %.2f pF" $trial_diameter [expr {$trial_size eq "" ? "open" : $trial_size}] $latest $capacitance]
      lappend trials [list $latest $capacitance $trial_diameter $trial_size]
    } else {
      set latest [try_and_undo {
        build_tree $trial_diameter $trial_size
        clk_latest
      }]
      puts [format "cts: trial span %s um, size %s: clk latest %.3f ns" $trial_diameter [expr {$trial_size eq "" ? "open" : $trial_size}] $latest]
    }
    if {$best eq "" || $latest < [lindex $best 0]} {
      set best [list $latest $trial_diameter $trial_size]
    }
  }
  lassign $best latest diameter size

  # Take the least capacitance under the stop, else the shortest
  if {$pick_capacitance} {
    set least ""
    foreach trial $trials {
      lassign $trial latest capacitance trial_diameter trial_size
      if {$latest <= $::env(CTS_INSERTION_STOP) && ($least eq "" || $capacitance < [lindex $least 1])} {
        set least $trial
      }
    }
    if {$least ne ""} {
      lassign $least latest capacitance diameter size
    } else {
      puts "cts: no trial under the stop, taking the shortest"
    }
  }
  puts [format "cts: building the tree at span %s um, size %s" $diameter [expr {$size eq "" ? "open" : $size}]]
}
estimate_parasitics -placement
build_tree $diameter $size
report_cts -out_file $reports/3_cts_tree.rpt
detailed_placement

# Drive the SRAM clock pins from the strongest gate
# The builder sizes a gate by its load, and a gate alone on a macro clock
# pin came out as sdlclkp_1 with 0.21 to 0.23 ns of slew at ss, past the
# SRAM inputs' 0.2 ns bound. The gates keep that size from here on.
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set upsized 0
foreach macro [[ord::get_db_block] getInsts] {
  if {![string match sky130_sram_* [[$macro getMaster] getName]]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match *sdlclkp_* [[$gate getMaster] getName]]} {
        if {[$gate getMaster] ne $strong_gate} {
          $gate swapMaster $strong_gate
          incr upsized
        }
        $gate setDoNotTouch 1
      }
    }
  }
}
if {$upsized > 0} {
  detailed_placement
}
puts "cts: $upsized gates on SRAM clock pins set to sdlclkp_4"

# Stop on a long tree
# Sign-off's extraction read a routed tree up to 0.21 ns later than this
# estimate, so a new layout sets its stop below the 3.5 ns limit.
set latest [clk_latest]
puts [format "cts: clk latest %.3f ns at the slow corner with the tree built, stop above %s ns" $latest $::env(CTS_INSERTION_STOP)]
if {$pick_capacitance} {
  puts [format "cts: clock nets %.2f pF with the tree built" [clock_network_capacitance]]
}
if {$latest > $::env(CTS_INSERTION_STOP)} {
  error "cts: the clk tree reaches [format %.3f $latest] ns, over the stop at $::env(CTS_INSERTION_STOP) ns"
}

# Hold the spare flops
# The tree builder stops on a dont_touch flop, even one off the clock, so
# the spare flops are set dont_touch only once the tree is built.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_c* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops now dont_touch"

# Read the constraints against the tree
# Port budgets now count from the mean clock arrival, which only exists once
# the tree is built.
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc -mode func $::env(SDC)]
if {[regexp -all -line {not found|does nothing} $sdc_messages] > 0} {
  puts $sdc_messages
  error "cts: SDC lines match nothing once the tree is built"
}

# Add the scan shift mode
# In shift mode presetn reaches the reset synchronizers untouched, and at
# the slow corner it missed removal by 0.8 ns against the mean pclk arrival.
# The functional SDC drops that check, so both modes are repaired together.
source [file dirname [info script]]/shift_mode.tcl
estimate_parasitics -placement
report_tree "with the tree built"

# Repair at both corners
# Hold is repaired to 0.1 ns, because the ADC capture flops sit at the
# input pins and their margin shrinks by 0.06 ns once the wires are
# extracted.
set hold_margin 0.1
repair_design_with_scan_free -slew_margin 10 -cap_margin 10

# Buffer the SRAM inputs at their pins
# The SRAM tables end at 0.04 ns, and past 0.2 ns the timing extrapolated
# from them can be out by more than 0.1 ns. Every SRAM input that comes
# within 10% of that gets a buffer of its own beside the pin, which later
# repairs must keep. The SRAM views carry no such limit for repair to meet.
set sram_max_slew 0.2
set sram_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set sram_buffers {}
proc buffer_sram_inputs {} {
  global block core sram_buffer sram_buffers sram_max_slew
  estimate_parasitics -placement
  set slow_pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "direction == input"] {
    if {![string match clk* [get_name $pin]] && [get_property $pin slew_max] > 0.9 * $sram_max_slew} {
      lappend slow_pins [sta::sta_to_db_pin $pin]
    }
  }
  foreach iterm $slow_pins {
    set index [llength $sram_buffers]
    set buffer [odb::dbInst_create $block $sram_buffer sram_pin_buffer_$index]
    set pin_net [odb::dbNet_create $block sram_pin_net_$index]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm X] connect $pin_net
    set pin [$iterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 5000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [$buffer getName]
  }
  global_connect
  if {[llength $sram_buffers] > 0} {
    set_dont_touch [get_cells sram_pin_buffer_*]
  }
  return [llength $slow_pins]
}
puts "cts: buffered [buffer_sram_inputs] SRAM inputs at their pins"

# Leave out the last gasp of setup repair where asked
# The last gasp resizes cells for slack and area with no violation left. At
# 11.111 ns it was the only part of this repair that was kept, and it took
# adder carries of the compressor from fa_2 to fa_1, which later stages read
# as the worst paths. CTS_SKIP_LAST_GASP set keeps the repair to its other
# moves.
set setup_options {-skip_pin_swap -skip_buffer_removal}
if {$::env(CTS_SKIP_LAST_GASP)} {
  lappend setup_options -skip_last_gasp
}
repair_timing -setup {*}$setup_options

# Buffer the SRAM inputs that setup repair slowed
# The setup repair can shield an SRAM input behind a small buffer of its
# own to unload a late net. At 11.111 ns it put a clkbuf_1 on the laser
# delay memory's addr0[2] and took it from under 0.18 ns to 0.30 ns. With
# CTS_SRAM_RECHECK set, the pins are checked again after the repair.
if {$::env(CTS_SRAM_RECHECK)} {
  puts "cts: buffered [buffer_sram_inputs] more SRAM inputs after the setup repair"
}

repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_tree "after repair"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format summary > $reports/3_cts_setup_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/3_cts_setup_full.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -endpoint_path_count 1 -format summary > $reports/3_cts_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format summary > $reports/3_cts_hold_fast.rpt
foreach scene {slow fast shift_slow shift_fast} {
  set wns [worst_slack -max -scene $scene]
  set tns [total_negative_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts "cts: $scene setup WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns, hold WNS [format %.3f $hold] ns"
}
report_design_area

# Save the tree
write_db $build/3_cts.odb
write_def $build/3_cts.def
