# Polaris-DAS hand-off SDC timing

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the corner and the hand-off netlist
read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design polaris_das
read_spef $::env(HANDOFF_SPEF)
puts "handoff-sdc: $corner, $::env(HANDOFF_NETLIST) with $::env(HANDOFF_SPEF)"

# Read the constraints with the tree built, as the sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "handoff-sdc: read $::env(SDC)"

# Record each clock's mean arrival and the reference register's early and late arrival
# Only the mode SDC, which loads the sign-off's procedures, is measured.
if {[info exists ::env(ARRIVALS)]} {
  set stream [open $::env(ARRIVALS) w]
  foreach clock {clk pclk} {
    set mean [mean_clock_arrival $clock]
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable report [list report_arrival -digits 6 $reference]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      error "handoff-sdc: no rising $clock arrival at [get_full_name $reference]: $report"
    }
    puts $stream [join [list $clock $mean [get_full_name $reference] $early $late] \t]
    puts "handoff-sdc: $clock mean arrival [format %.3f $mean] ns, [get_full_name $reference] at $early:$late ns"
  }
  close $stream
}

# Write the worst slack at every port
set stream [open $::env(SLACKS) w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $stream [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $stream
puts "handoff-sdc: setup WNS [format %.3f [worst_slack -max]] ns, hold WNS [format %.3f [worst_slack -min]] ns"
