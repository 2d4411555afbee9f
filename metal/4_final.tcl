# Polaris-DAS metal-only revision, step 4: checks, timing and the final layout

set stage_input 3_splice
source flow/setup.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
source flow/shift_mode.tcl

# Check the cells and the wiring
check_placement -verbose
set faults [check_wiring -verbose]
puts "metal: $faults wiring faults"
if {$faults > 0} {
  error "metal: $faults wiring faults"
}

# Check the routing rules over the whole layout
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set handle [open $reports/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "metal: $violations routing violations"
if {$violations > 0} {
  error "metal: $violations routing violations"
}

# Check the antennas of the new wiring
set antenna_nets [check_antennas -report_file $reports/6_final_antenna.rpt]
puts "metal: $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
  error "metal: $antenna_nets nets break the antenna rules"
}

# Save the final layout
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
foreach scene {slow fast shift_slow shift_fast} {
  puts "metal: extracted, $scene setup WNS [format %.3f [worst_slack -max -scene $scene]] ns, TNS [format %.3f [total_negative_slack -max -scene $scene]] ns, hold WNS [format %.3f [worst_slack -min -scene $scene]] ns"
}

# Check slew and load at the slow corner
report_check_types -max_slew -max_capacitance -violators > $reports/6_final_electrical.rpt
set handle [open $reports/6_final_electrical.rpt]
set electrical [regexp -all -line {VIOLATED} [read $handle]]
close $handle
puts "metal: $electrical slew and load violations"
if {$electrical > 0} {
  error "metal: $electrical slew and load violations"
}

# Report the new logic's paths
report_checks -path_delay max -corner slow -through [get_nets {alert_*}] -group_path_count 10 -endpoint_path_count 1 -format summary > $reports/6_final_new_setup.rpt
report_checks -path_delay min -corner fast -through [get_nets {alert_*}] -group_path_count 10 -endpoint_path_count 1 -format summary > $reports/6_final_new_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $reports/6_final_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $reports/6_final_hold_fast.rpt
