# Polaris-DAS final layout

set stage_input 4_route
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Fill the rows
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# Refuse an unconnected supply pin
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "finish: $unconnected supply pins have no net"
}
puts "finish: every supply pin is connected"

# Check the routing with the fill in place
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set source [open $reports/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $source]]
close $source
puts "finish: $violations routing violations with the fill in place"
if {$violations > 0} {
  error "finish: $violations routing violations"
}

# Save the final layout
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v
