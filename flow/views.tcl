# Polaris-DAS block views

set build $::env(BUILD)
set corner $::env(CORNER)
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set views $build/views
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Load one corner only
# With both corners loaded the fast model takes the slow clock-to-output
# delays, which hides hold misses at the chip level.
switch $corner {
  slow { set library sky130_fd_sc_hd__ss_100C_1v60 }
  fast { set library sky130_fd_sc_hd__ff_n40C_1v95 }
  default { error "views: CORNER must be slow or fast, not $corner" }
}
set corner_name [string range $library [string length sky130_fd_sc_hd__] end]
read_liberty $cell_dir/lib/$library.lib
foreach sram $srams {
  read_liberty $views/${sram}_TT_1p8V_25C.lib
}
read_db $build/6_final.odb
puts "views: $corner_name from $build/6_final.odb"

# Refuse a second corner or cell library
set scenes [llength [sta::scenes]]
set cell_libraries [llength [get_libs sky130_fd_sc_hd__*]]
if {$scenes != 1 || $cell_libraries != 1} {
  error "views: $scenes corners and $cell_libraries cell libraries loaded, not one of each"
}
puts "views: one corner, [get_name [get_libs sky130_fd_sc_hd__*]] alone"

# Read the constraints without driving cells
set view_sdc constraints/views.sdc
set ::clock_tree_built 1
read_sdc $view_sdc
puts "views: $::views_drives_held set_driving_cell commands of $::env(SDC) held off by $view_sdc"

# Refuse a driven input
# A port that the constraints leave undriven has no slew of its own.
set driven {}
foreach port [all_inputs] {
  if {[get_property $port slew_max] > 0.0} {
    lappend driven [get_name $port]
  }
}
if {[llength $driven] > 0} {
  error "views: [llength $driven] inputs still driven, [lrange $driven 0 4]"
}
puts "views: no input driven"

# Read the sign-off's extraction of this corner
# The flow's own extraction uses nominal rules, which put the clk arrival at
# ss 0.17 ns earlier than the sign-off's maximum RC, so the arcs and the
# hand-off SPEF come from the sign-off's wires instead.
set spef $views/polaris_das_$corner_name.spef
file copy -force $::env(PARASITICS)/$corner_name.spef $spef
read_spef $spef

# Report the insertion that the chip balances to
foreach clock {clk pclk} {
  puts "views: mean $clock arrival at the registers [format %.3f [mean_clock_arrival $clock]] ns"
}

# Write the timing model
# The model writer derates the setup, hold and pulse checks but leaves the
# clock-to-output and clock tree path delays underated. The views target
# scales those from the table below into polaris_das_$corner_name.lib.
set model $views/polaris_das_${corner_name}_model.lib
write_timing_model -library_name polaris_das_$corner_name -cell_name polaris_das $model
puts "views: setup WNS [format %.3f [worst_slack -max]] ns, hold WNS [format %.3f [worst_slack -min]] ns"
puts "views: wrote $model and $spef"

# Record the delays with and without the derates
proc port_arrivals {port} {
  with_output_to_variable text [list report_arrival -digits 6 $port]
  set found {}
  foreach {- clock rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [list $rise_early $rise_late $fall_early $fall_late]
  }
  if {![dict size $found]} {
    error "views: no clock reaches [get_name $port]"
  }
  return $found
}

proc clock_latencies {clock} {
  with_output_to_variable text [list report_clock_latency -clocks $clock -digits 6]
  set found {}
  foreach edge {rise fall} {
    set section 0
    set times {}
    foreach line [split $text \n] {
      if {[string trim $line] eq "$edge -> $edge"} {
        set section 1
      } elseif {$section && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
        set times [list $early $late]
        break
      }
    }
    if {![llength $times]} {
      error "views: no $edge latency of $clock in report_clock_latency"
    }
    lappend found {*}$times
  }
  return $found
}

proc delays {} {
  set found {}
  foreach port [all_outputs] {
    dict for {clock times} [port_arrivals $port] {
      dict set found [list rising_edge [get_name $port] $clock] $times
    }
  }
  foreach clock {clk pclk} {
    dict set found [list clock_tree_path $clock $clock] [clock_latencies $clock]
  }
  return $found
}

set derated [delays]
unset_timing_derate
set underated [delays]
set table $views/polaris_das_${corner_name}_derates.csv
set out [open $table w]
puts $out "kind,pin,clock,edge,timing,derated,underated"
dict for {key times} $derated {
  if {![dict exists $underated $key]} {
    error "views: $key has no underated delay"
  }
  foreach {edge timing} {rise early rise late fall early fall late} derate $times plain [dict get $underated $key] {
    puts $out "[join $key ,],$edge,$timing,$derate,$plain"
  }
}
close $out
puts "views: wrote $table, [dict size $derated] delays with and without the derates"

# Write the abstract once
# The constraints are handed off resolved for each mode and corner, not from here.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/polaris_das.lef
  puts "views: wrote $views/polaris_das.lef"
}
