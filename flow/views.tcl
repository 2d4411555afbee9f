# Polaris-DAS block views

set build $::env(BUILD)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/sky130hd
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

# Drop the driving cells from the constraints
# A driving cell on the clock port is counted into every arc of the model,
# and the chip will drive the ports with cells of its own.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set view_sdc $views/polaris_das.sdc
set sink [open $view_sdc w]
puts -nonewline $sink [join $kept "\n"]
close $sink
puts "views: [expr {[llength $lines] - [llength $kept]}] driving cell lines dropped into $view_sdc"
set ::clock_tree_built 1
read_sdc $view_sdc

# Extract the wires
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/polaris_das_$corner_name.spef
write_spef $spef
read_spef $spef

# Write the timing model
set model $views/polaris_das_$corner_name.lib
write_timing_model -library_name polaris_das_$corner_name -cell_name polaris_das $model
puts "views: setup WNS [format %.3f [worst_slack -max]] ns, hold WNS [format %.3f [worst_slack -min]] ns"
puts "views: wrote $model and $spef"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/polaris_das.lef
  puts "views: wrote $views/polaris_das.lef"
}
