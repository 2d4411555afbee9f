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
# Inverters take half the delay of a clock buffer at the slow corner, which
# keeps clk under 3 ns from its pin on the south edge. The skew bound keeps
# the builder from spending skew on slack.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis -max_skew 0.3 -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
report_cts -out_file $reports/3_cts_tree.rpt
detailed_placement

# Read the constraints against the tree
# Port budgets now count from the mean clock arrival, which only exists once
# the tree is built.
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(SDC)]
if {[regexp -all -line {not found|does nothing} $sdc_messages] > 0} {
  puts $sdc_messages
  error "cts: SDC lines match nothing once the tree is built"
}
estimate_parasitics -placement
report_tree "with the tree built"

# Repair at both corners
# Hold is repaired to 0.1 ns, because the ADC capture flops sit at the
# input pins and their margin shrinks by 0.06 ns once the wires are
# extracted.
set hold_margin 0.1
repair_design
repair_timing -setup -skip_pin_swap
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
foreach corner {slow fast} {
  set wns [worst_slack -max -corner $corner]
  set tns [total_negative_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts "cts: $corner corner setup WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns, hold WNS [format %.3f $hold] ns"
}
report_design_area

# Save the tree
write_db $build/3_cts.odb
write_def $build/3_cts.def
