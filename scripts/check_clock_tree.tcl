# Clock tree check

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/polaris_das"}]
set tree_def [expr {[info exists ::env(TREE_DEF)] ? $::env(TREE_DEF) : "$build/3_cts.def"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# Limits on the clock, clk unless CLOCK names pclk
set clock [expr {[info exists ::env(CLOCK)] && $::env(CLOCK) ne "" ? $::env(CLOCK) : "clk"}]
set max_insertion 3.5
set max_skew 0.6

# Read the libraries
define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram $srams {
  set view $build/views/${sram}_TT_1p8V_25C.lib
  if {![file exists $view]} {
    set view $sram_dir/lib/${sram}_TT_1p8V_25C.lib
  }
  read_liberty -corner slow $view
  read_liberty -corner fast $view
}

# Read the layout
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $tree_def
puts "check: read $tree_def"

# Apply a test case on top
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
  puts "check: applied the test case $::env(CHECK_CASE)"
}

# Time the tree
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set spef_read 0
foreach corner {slow fast} {
  set name SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    read_spef -corner $corner $::env($name)
    puts "check: read $::env($name) for the $corner corner"
    incr spef_read
  }
}
if {$spef_read == 0} {
  # Clock wires are routed on met3 and met4.
  set_wire_rc -clock -layer met4
  estimate_parasitics -placement
  puts "check: parasitics estimated from the placement"
} elseif {$spef_read != 2} {
  error "check: give SPEF_SLOW and SPEF_FAST together"
}
sta::worst_slack_cmd max

# Collect the sinks of the clock
# Every register clock pin counts, the registers behind clock gates and the
# macros' clk0 and clk1 included. A clock gate is no sink, because its output
# is itself a clock.
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set drives_clock 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    lappend sinks $pin
  }
}
set macro_sinks 0
foreach pin $sinks {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $srams} {
    incr macro_sinks
  }
}

# Add any SRAM clock pin that the timer does not list as a register
# The SRAMs run on clk alone.
set sink_names [lmap sink $sinks {get_full_name $sink}]
set sram_cells [expr {$clock eq "clk" ? [get_cells -quiet -filter "ref_name =~ sky130_sram_*"] : {}}]
foreach cell $sram_cells {
  foreach pin [get_pins -quiet -of_objects $cell -filter "name =~ clk*"] {
    if {[lsearch -exact $sink_names [get_full_name $pin]] < 0} {
      lappend sinks $pin
      incr macro_sinks
    }
  }
}
puts "check: [llength $sinks] sinks of $clock, $macro_sinks of them macro clock pins"

# Find the late arrival of the rising edge at each sink
# The late arrival carries the SDC's late derate at every sink alike, so the
# skew is the spread of the tree itself and not the gap between derates.
proc late_arrivals {pin clock} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ (\\S+) \\S+ $clock \\^ \\(clock prop\\)" [$path tag] -> corner]} {
      set time [expr {[$path arrival] * 1e9}]
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
  }
  $paths finish
  return $found
}

foreach corner {slow fast} {
  set arrivals($corner) {}
}
set missing 0
foreach pin $sinks {
  set found [late_arrivals $pin $clock]
  foreach corner {slow fast} {
    if {[dict exists $found $corner]} {
      lappend arrivals($corner) [list [dict get $found $corner] [get_full_name $pin]]
    } elseif {$corner eq "slow"} {
      incr missing
    }
  }
}

# List the named sinks, such as a metal-only change's new flops
if {[info exists ::env(NEW_SINKS)] && $::env(NEW_SINKS) ne ""} {
  foreach pattern $::env(NEW_SINKS) {
    set matched 0
    foreach corner {slow fast} {
      foreach item $arrivals($corner) {
        if {[string match $pattern [lindex $item 1]]} {
          puts "check: $corner corner, new sink [lindex $item 1] at [format %.3f [lindex $item 0]] ns"
          incr matched
        }
      }
    }
    if {$matched == 0} {
      puts "check: FAIL new sinks: $pattern matches no sink of $clock"
      exit 1
    }
  }
}

# Judge each corner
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

report [expr {[llength $sinks] > 0 && $missing == 0}] "propagated clock" \
  "$missing of [llength $sinks] sinks have no propagated arrival of $clock"
foreach corner {slow fast} {
  set sorted [lsort -real -index 0 $arrivals($corner)]
  if {[llength $sorted] == 0} {
    report 0 "$corner corner" "no arrivals"
    continue
  }
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts "check: $corner corner, earliest [format %.3f $earliest] ns at $earliest_pin"
  puts "check: $corner corner, latest [format %.3f $latest] ns at $latest_pin"
  foreach item [lrange [lreverse $sorted] 1 4] {
    puts "check: $corner corner, also late [format %.3f [lindex $item 0]] ns at [lindex $item 1]"
  }
  report [expr {$latest <= $max_insertion}] "$corner insertion delay" \
    "[format %.3f $latest] ns, limit $max_insertion ns"
  report [expr {$skew <= $max_skew}] "$corner skew" \
    "[format %.3f $skew] ns, limit $max_skew ns"
}

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: clock tree of $clock passes"
