# Polaris-DAS routing

set stage_input 3_cts
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Read both modes against the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
source [file dirname [info script]]/shift_mode.tcl

# Refuse SRAM inputs without an antenna gate area
# The SRAM LEFs state no antenna values, and the router's antenna check
# passes nets into a pin without one. The floorplan reads LEF copies that
# add 0.06 um2 to every input.
foreach sram $srams {
  set bare {}
  set inputs 0
  foreach mterm [[[ord::get_db] findMaster $sram] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr inputs
    if {![$mterm hasDefaultAntennaModel]} {
      lappend bare [$mterm getName]
    }
  }
  if {[llength $bare] > 0} {
    error "route: $sram inputs without an antenna gate area: [lrange $bare 0 9]"
  }
  puts "route: $sram has a gate area on all $inputs signal inputs"
}

# Route globally
# The lower layers keep less capacity, because the rows' pins and rails take
# met1 and much of met2. Without -allow_congestion the router stops the
# stage on any overflow that it cannot clear.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_report_file $reports/4_groute_congestion.rpt -verbose

# Repair timing on the global routes
# The global routes read the worst compressor paths about 0.2 ns later than
# the placement estimate did, so they are resized here before the router
# fixes the wires. Sign-off's extraction put the long scan enable nets 1%
# over the 1.5 ns slew limit, so slew and load keep a 10% margin.
set hold_margin 0.1
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_scan_free -slew_margin 10 -cap_margin 10

# Leave out the last gasp of setup repair where asked
# With no violation to mend, the last gasp still resizes cells for slack and
# area. At 11.111 ns it took the compressor's acc_re adder carries from fa_2
# to fa_1 on the global routes and cost those paths 0.6 ns.
# ROUTE_SKIP_LAST_GASP set keeps the repair to its other moves.
set setup_options {-skip_pin_swap -skip_buffer_removal}
if {$::env(ROUTE_SKIP_LAST_GASP)} {
  lappend setup_options -skip_last_gasp
}
repair_timing -setup {*}$setup_options
repair_timing -hold -hold_margin $hold_margin

# Repair slew and load again after the hold repair where asked
# In the compact a clkbuf_1 hold buffer came to drive 533 um of wire, 1.9 ns
# of slew at sign-off, so ROUTE_REPAIR_AFTER_HOLD set repairs once more.
if {$::env(ROUTE_REPAIR_AFTER_HOLD)} {
  repair_design_with_scan_free -slew_margin 10 -cap_margin 10
}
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
foreach scene {slow fast shift_slow shift_fast} {
  puts "route: global routes, $scene setup WNS [format %.3f [worst_slack -max -scene $scene]] ns, TNS [format %.3f [total_negative_slack -max -scene $scene]] ns, hold WNS [format %.3f [worst_slack -min -scene $scene]] ns"
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $reports/4_groute_setup_paths.rpt
write_db $build/4_groute.odb

# Stop on a large setup miss
# A miss of more than 0.3 ns on the global routes is mended in placement
# first, before the router spends its time on the layout.
if {$wns < -0.3} {
  error "route: setup misses by [format %.3f [expr {-$wns}]] ns on the global routes"
}

# Route in detail
detailed_route -output_drc $reports/4_route_drc.rpt -verbose 1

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
# The platform has one set of extraction rules, so every scene reads the
# same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/4_route.spef
read_spef $build/4_route.spef
foreach scene {slow fast shift_slow shift_fast} {
  puts "route: extracted, $scene setup WNS [format %.3f [worst_slack -max -scene $scene]] ns, TNS [format %.3f [total_negative_slack -max -scene $scene]] ns, hold WNS [format %.3f [worst_slack -min -scene $scene]] ns"
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $reports/4_route_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $reports/4_route_hold_fast.rpt
if {$violations > 0} {
  error "route: $violations routing violations"
}
