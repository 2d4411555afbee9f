# Polaris-DAS synthesis

set out_dir [lindex $argv 0]
set taps [lindex $argv 1]
file mkdir $out_dir

set_thread_count $env(FLOW_THREADS)

# Read the RTL list from the design description that DESIGN_JSON names
set design_json design.json
if {[info exists env(DESIGN_JSON)] && $env(DESIGN_JSON) ne ""} {
  set design_json $env(DESIGN_JSON)
}
set handle [open $design_json]
set design [read $handle]
close $handle
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set sources [regexp -all -inline {[^"\s,]+\.s?v} $file_list]
puts "synth: $top from [llength $sources] files"

# Read libraries, slow cells first since the first library sets the units
set cells_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
read_liberty $cells_lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib
}

set platform $env(FLOW_HOME)/platforms/sky130hd
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
  read_lef -library $sram_dir/lef/$sram.lef
}

# Read the RTL
set parameters {}
if {$taps ne ""} {
  set parameters [list -parameter TAPS=$taps]
}
read_rtl -top $top {*}$parameters {*}$sources

# Keep every register under its source name so that the checks can pair them
set_register_policy keep
set_keep_registers

# Keep each register's polarity and give every constant port its own tie cell
set_design_rules -same_polarity
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Read the constraints, which source the sign-off helper from its own folder
read_sdc -read_dir /opt/signoff $env(SDC)

# Choose the synthesis profile
# The released build uses the defaults. The speed profile searches longer on
# the sized cells and maps with an extra 5% late derate, which synthesis alone
# sees, to leave room for what placement and repair lose. The fastest profile
# does not stop at the clock, for about a third more cell area.
set profile $env(SYNTH_PROFILE)
set options {}
switch -- $profile {
  "" {}
  speed {
    set_timing_derate -late 1.10 -cell_delay
    set options {-effort high}
  }
  fastest {
    set options {-goal speed}
  }
  default {
    error "synth: unknown profile '$profile'"
  }
}
if {$profile ne ""} {
  puts "synth: profile $profile, options $options"
}

# Synthesize, with the stages for the equivalence check
if {$taps eq ""} {
  synthesize {*}$options -stages $out_dir/stages
} else {
  synthesize {*}$options
}

# Write the reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 -format end > $out_dir/paths.rpt
report_results

# Write the netlist and the reference
if {$taps eq ""} {
  write_netlist -flat $out_dir/$top.v
  write_reference -findings $out_dir/reference.findings $out_dir/reference.v
}
