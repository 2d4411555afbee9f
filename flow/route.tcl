# Polaris-DAS routing

set stage_input 3_cts
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Read the constraints against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Give the SRAM inputs an antenna gate area
# The SRAM LEFs state no antenna values, so the router's antenna check passes
# nets into them that break the rule in the GDS. The run-time copies add a
# gate area of 0.06 um2 to every input pin, and the database takes the same
# values, since a LEF read again does not replace a loaded macro.
foreach sram $srams {
  set source [open $sram_dir/lef/$sram.lef]
  set text [read $source]
  close $source
  regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text
  set copy $build/views/$sram.lef
  set sink [open $copy w]
  puts -nonewline $sink $text
  close $sink

  set master [[ord::get_db] findMaster $sram]
  set pins 0
  foreach {match pin area} [regexp -all -inline {PIN (\S+)\s+DIRECTION INPUT ;\s+ANTENNAGATEAREA ([0-9.]+) ;} $text] {
    set mterm [$master findMTerm $pin]
    if {![$mterm hasDefaultAntennaModel]} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry $area
    }
    incr pins
  }
  puts "route: $sram has a gate area on $pins input pins ($copy)"
}

# Route globally
# Lower layers lose most capacity, since the cells' pins and the rails use
# met1 and the SRAM pins crowd met2 at the macro edges.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_report_file $reports/4_groute_congestion.rpt -verbose

# Repair timing on the global routes
# The global routes read the worst compressor paths about 0.2 ns later than
# the placement estimate did, so they are resized here before the router
# fixes the wires.
set hold_margin 0.1
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_groute_congestion_repair.rpt

# Repair antennas on the global routes
set diodes [repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30]
puts "route: $diodes antenna diodes"
detailed_placement
check_placement -verbose
global_connect
set antenna_nets [check_antennas -report_file $reports/4_groute_antenna.rpt]
puts "route: $antenna_nets nets break the antenna rules on the global routes"

# Judge timing on the global routes
estimate_parasitics -global_routing
set wns [worst_slack -max -corner slow]
foreach corner {slow fast} {
  puts "route: global routes, $corner corner setup WNS [format %.3f [worst_slack -max -corner $corner]] ns, TNS [format %.3f [total_negative_slack -max -corner $corner]] ns, hold WNS [format %.3f [worst_slack -min -corner $corner]] ns"
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $reports/4_groute_setup_paths.rpt
write_db $build/4_groute.odb

# Refuse a layout that detailed routing cannot close
# Setup that misses by more than 0.3 ns here is not recovered by the router,
# so the layout goes back to placement instead.
if {$wns < -0.3} {
  error "route: setup misses by [format %.3f [expr {-$wns}]] ns on the global routes"
}

# Route in detail
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set_thread_count $route_threads
detailed_route -output_drc $reports/4_route_drc.rpt -verbose 1
set_thread_count $threads

# Count the router's markers
set source [open $reports/4_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $source]]
close $source
puts "route: $violations violations left by the router"
set antenna_nets [check_antennas -report_file $reports/4_route_antenna.rpt]
puts "route: $antenna_nets nets break the antenna rules"

# Save the routed design
write_db $build/4_route.odb
write_def $build/4_route.def

# Time the extracted wires
# The platform has one set of extraction rules, so both corners read the
# same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/4_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/4_route.spef
}
foreach corner {slow fast} {
  puts "route: extracted, $corner corner setup WNS [format %.3f [worst_slack -max -corner $corner]] ns, TNS [format %.3f [total_negative_slack -max -corner $corner]] ns, hold WNS [format %.3f [worst_slack -min -corner $corner]] ns"
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $reports/4_route_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $reports/4_route_hold_fast.rpt
if {$violations > 0} {
  error "route: $violations routing violations"
}
