# Global route congestion by gcell

set stage_input 3_cts
source [file dirname [info script]]/../flow/setup.tcl
set block [ord::get_db_block]
set out $::env(CONGESTION_DIR)
file mkdir $out
puts "congestion: global routes of $build/$stage_input.odb into $out"

# Read both modes against the tree
# The router weighs each net by its slack, so the modes are read as the
# route stage reads them or the routes come out different.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
source [file dirname [info script]]/../flow/shift_mode.tcl

# Route globally with the route stage's settings
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide -verbose

# Write every gcell's capacity and usage by layer
# The usage counts the tracks that blockages and the layer adjustment take,
# and the capacity is the layer's whole track count, so an edge overflows
# by the usage over the capacity.
set grid [$block getGCellGrid]
set dbu [$block getDefUnits]
set xs [$grid getGridX]
set ys [$grid getGridY]
set tech [[ord::get_db] getTech]
set sink [open $out/gcells.csv w]
puts $sink "layer,direction,x,y,x_um,y_um,capacity,usage"
set over_total 0
foreach name {met1 met2 met3 met4} {
  set layer [$tech findLayer $name]
  set direction [string tolower [$layer getDirection]]
  set over 0
  set edges 0
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set x [expr {[lindex $xs $i] / double($dbu)}]
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      if {$usage > $capacity} {
        set over [expr {$over + $usage - $capacity}]
        incr edges
      }
      puts $sink [format "%s,%s,%d,%d,%.2f,%.2f,%g,%g" $name $direction $i $j $x [expr {[lindex $ys $j] / double($dbu)}] $capacity $usage]
    }
  }
  puts "congestion: $name $direction, [format %g $over] tracks over on $edges edges"
  set over_total [expr {$over_total + $over}]
}
close $sink
puts "congestion: [format %g $over_total] tracks over in all, gcells in $out/gcells.csv"

# Write the macros and the core
set sink [open $out/macros.csv w]
puts $sink "name,master,orient,x1,y1,x2,y2"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $sink [format "%s,%s,%s,%.2f,%.2f,%.2f,%.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set core [$block getCoreArea]
puts $sink [format "core,,,%.2f,%.2f,%.2f,%.2f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
close $sink
puts "congestion: macros and core in $out/macros.csv"
