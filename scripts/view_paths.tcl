# Derated output paths

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/polaris_das"}]
set corner $::env(CORNER)
set table $::env(TABLE)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set views $build/views

# Read the corner's libraries
switch $corner {
  slow { set library sky130_fd_sc_hd__ss_100C_1v60 }
  fast { set library sky130_fd_sc_hd__ff_n40C_1v95 }
  default { error "paths: CORNER must be slow or fast, not $corner" }
}
set corner_name [string range $library [string length sky130_fd_sc_hd__] end]
read_liberty $cell_dir/lib/$library.lib
foreach sram $srams {
  read_liberty $views/${sram}_TT_1p8V_25C.lib
}

# Read the final layout and the view's parasitics
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $build/6_final.def
set ::clock_tree_built 1
read_sdc constraints/views.sdc
set spef $views/polaris_das_$corner_name.spef
read_spef $spef
puts "paths: $corner_name, $build/6_final.def with $spef and $::env(SDC) without its driving cells"

# Refuse a driven input
# The views are written with every input undriven, the clock pins included.
set driven {}
foreach port [all_inputs] {
  if {[get_property $port slew_max] > 0.0} {
    lappend driven [get_name $port]
  }
}
if {[llength $driven] > 0} {
  error "paths: [llength $driven] inputs driven, [lrange $driven 0 4]"
}

# Measure each output from the rising clock edge at the block's clock pin
# report_arrival gives the early and late arrival of each edge with the SDC's
# derates, and the clock edge is at 0 with no source latency.
set rows {}
set missing {}
foreach port [get_ports [all_outputs]] {
  with_output_to_variable text [list report_arrival -digits 6 $port]
  set found [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text]
  if {![llength $found]} {
    lappend missing [get_name $port]
  }
  foreach {- clock rise_early rise_late fall_early fall_late} $found {
    lappend rows [join [list [get_name $port] $clock $rise_early $rise_late $fall_early $fall_late] ,]
  }
}
if {[llength $missing] > 0} {
  error "paths: [llength $missing] outputs have no clocked arrival, [lrange $missing 0 4]"
}
if {![llength $rows]} {
  error "paths: no outputs found"
}

# Write the table
set out [open $table w]
puts $out "# $corner_name $build/6_final.def $spef"
puts $out "port,clock,rise_early,rise_late,fall_early,fall_late"
puts $out [join [lsort $rows] \n]
close $out
puts "paths: wrote $table, [llength $rows] outputs"
foreach row [lrange [lsort $rows] 0 2] {
  puts "paths:   $row"
}
