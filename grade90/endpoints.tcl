# Polaris-DAS slow-corner endpoints

set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $lib_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $lib_dir/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $::env(DB)

# Read the wires
# A routed layout comes with its extraction. Before routing the wires are
# estimated from the placement, as the flow does.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# Read the constraints against the tree
set ::clock_tree_built [expr {[info exists ::env(IDEAL_CLOCKS)] ? 0 : 1}]
read_sdc $::env(SDC)

# Report the totals
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
puts "endpoints: setup WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns, [llength $failing] failing endpoints"

# Write one line for each endpoint under the slack limit, 0 unless given
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
puts "endpoints: [llength $ends] endpoints under [format %.3f $limit] ns written to $::env(TABLE)"
set table [open $::env(TABLE) w]
puts $table "slack\tstartpoint\tendpoint"
foreach path $ends {
  puts $table [format "%.4f\t%s\t%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table
report_checks -path_delay max -group_path_count 5 -format summary
