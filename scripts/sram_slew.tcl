# SRAM input slew

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/polaris_das"}]
set database [expr {[info exists ::env(SLEW_DB)] ? $::env(SLEW_DB) : "$build/6_final.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Set the bound
# The SRAM tables end at 0.04 ns and are flat up to there, so every figure
# past that edge is extrapolated. The bound keeps the error of doing so
# under 0.1 ns.
set bound 0.2
set macro_count 8
set groups {
  address      {addr0 addr1}
  data         {din0}
  mask         {wmask0}
  enable       {web0}
  "chip select" {csb0 csb1}
  clock        {clk0 clk1}
}

# Read one corner alone
# The kit's own SRAM views are read, because the flow's copies may carry
# another slew limit. The timing tables are the same in both.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
switch $corner {
  slow { set corner_name ss_100C_1v60 }
  fast { set corner_name ff_n40C_1v95 }
  default { error "sram-slew: CORNER must be slow or fast, not $corner" }
}
read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner_name.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib
}
if {![file exists $database]} {
  puts "sram-slew: no database $database"
  puts "sram-slew: FAIL"
  exit 1
}
read_db $database
puts "sram-slew: read $database at $corner_name"

# Apply a test case on top
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
  puts "sram-slew: applied the test case $::env(CHECK_CASE)"
}

# Read the constraints against the tree
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

# Time the extracted wires
# A SPEF from the sign-off, or the kit's max RC rules that it extracts with,
# can stand in for the flow's own extraction.
set rules [expr {[info exists ::env(SLEW_RULES)] && $::env(SLEW_RULES) ne "" ? $::env(SLEW_RULES) : "$platform/rcx_patterns.rules"}]
if {[info exists ::env(SLEW_SPEF)] && $::env(SLEW_SPEF) ne ""} {
  read_spef $::env(SLEW_SPEF)
  puts "sram-slew: parasitics from $::env(SLEW_SPEF)"
} else {
  extract_parasitics -for_timing -ext_model_file $rules
  puts "sram-slew: parasitics extracted with $rules"
}
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+/\S+)\s*$} $line -> driver]} {
    dict set unannotated [string map {\\ ""} $driver] 1
  }
}
puts "sram-slew: worst setup slack [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

set failures 0
proc fail {message} {
  global failures
  puts "sram-slew: $message"
  incr failures
}

# Find the macros
set macros [get_cells -hier -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] SRAM macros found, $macro_count expected"
}

# Collect the worst slew and slack of each pin group
# A pin held constant by a tie cell or by case analysis has no slew, and is
# counted as held. Any other pin without a slew fails, because it was not
# timed.
proc worst {values compare} {
  set best ""
  foreach value $values {
    if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
      continue
    }
    if {$best eq "" || ($compare eq "max" && $value > $best) || ($compare eq "min" && $value < $best)} {
      set best $value
    }
  }
  return $best
}
proc show {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

set overall_slew 0.0
set overall_pin ""
set over {}
set totals {}
puts [format "sram-slew: %-44s %-12s %4s %4s %8s %8s %8s  %s" macro group pins held "slew/ns" "setup/ns" "hold/ns" "worst pin"]
foreach macro $macros {
  set macro_name [get_full_name $macro]
  foreach {group ports} $groups {
    set setups {}
    set holds {}
    set group_worst ""
    set group_pin "-"
    set pins 0
    set held 0
    foreach port $ports {
      foreach pin [get_pins -quiet $macro_name/$port*] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        if {[regsub {\[[0-9]+\]$} [get_name $pin] ""] ne $port} {
          continue
        }
        set name [get_full_name $pin]
        incr pins
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          fail "$name is not connected"
          continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set tied [expr {[llength $drivers] == 1 && [string match *__conb_* [get_property [get_cells -of_objects $drivers] ref_name]]}]
        tee -quiet -variable constant [list sta::report_constant $pin]
        if {$tied || [regexp {\s[01]\s*$} $constant]} {
          incr held
          continue
        }
        foreach driver $drivers {
          if {[dict exists $unannotated [get_full_name $driver]]} {
            fail "$name has no parasitics on its net"
          }
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= 0.0} {
          fail "$name has no slew"
          continue
        }
        if {$group_worst eq "" || $slew > $group_worst} {
          set group_worst $slew
          set group_pin [get_name $pin]
        }
        if {$slew > $overall_slew} {
          set overall_slew $slew
          set overall_pin $name
        }
        if {$slew > $bound} {
          lappend over [list $slew $name]
        }
        if {$group eq "clock"} {
          # Judge a clock pin by the read paths that start from it.
          set outputs [get_pins -quiet $macro_name/dout[string index $port end]*]
          lappend setups [worst [lmap output $outputs {get_property $output slack_max}] min]
          lappend holds [worst [lmap output $outputs {get_property $output slack_min}] min]
        } else {
          lappend setups [get_property $pin slack_max]
          lappend holds [get_property $pin slack_min]
        }
      }
    }
    if {$pins == 0} {
      fail "$macro_name has no $group pins"
      continue
    }
    set setup [worst $setups min]
    set hold [worst $holds min]
    dict lappend totals $group [list $group_worst $setup $hold]
    puts [format "sram-slew: %-44s %-12s %4d %4d %8s %8s %8s  %s" $macro_name $group $pins $held \
      [show $group_worst] [show $setup] [show $hold] $group_pin]
  }
}

# Sum up over the macros
puts "sram-slew: worst over all $macro_count macros"
dict for {group rows} $totals {
  puts [format "sram-slew: %-12s slew %s ns, setup slack %s ns, hold slack %s ns" $group \
    [show [worst [lmap row $rows {lindex $row 0}] max]] \
    [show [worst [lmap row $rows {lindex $row 1}] min]] \
    [show [worst [lmap row $rows {lindex $row 2}] min]]]
}
if {$overall_pin eq ""} {
  fail "no SRAM input pin has a slew"
} else {
  puts "sram-slew: worst slew [format %.3f $overall_slew] ns at $overall_pin, bound $bound ns"
}

# Judge against the bound
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts "sram-slew: [lindex $item 1] at [format %.3f [lindex $item 0]] ns, past $bound ns"
}
if {[llength $over] > 0} {
  fail "[llength $over] SRAM input pins past $bound ns"
}
if {$failures > 0} {
  puts "sram-slew: FAIL"
  exit 1
}
puts "sram-slew: PASS"
