# Global route congestion picture

set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set gcells $::env(GCELLS)
set image $::env(IMAGE)

# Read the layout
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# Load the router's gcell usage
# The router's database cannot be read here, so the grid, capacity and usage
# come from the file that the router session wrote. The heat map then
# shows the router's own figures.
set source [open $gcells]
gets $source
set rows {}
set columns 0
set lines 0
set step 0
while {[gets $source line] >= 0} {
  lassign [split $line ,] name direction x y x_um y_um capacity usage
  lappend rows [list $name $x $y $capacity $usage]
  set columns [expr {max($columns, $x + 1)}]
  set lines [expr {max($lines, $y + 1)}]
  if {$x == 1} {
    set step [expr {round($x_um * $dbu)}]
  }
}
close $source
if {$step <= 0} {
  error "image: $gcells holds no grid"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
$grid resetGrid
$grid addGridPatternX 0 $columns $step
$grid addGridPatternY 0 $lines $step
foreach row $rows {
  lassign $row name x y capacity usage
  set layer [$tech findLayer $name]
  $grid setCapacity $layer $x $y $capacity
  $grid setUsage $layer $x $y $usage
}
puts "image: [llength $rows] gcell figures on a $columns by $lines grid"

# Write the picture with the congestion map over the macros
# The map starts at 100%, so it draws full and overflowing gcells alone. The
# usage counts blockages, so the macros show full at the map's low end.
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing DisplayMin 100
gui::set_heatmap Routing DisplayMax 130
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Instances/StdCells/*} false} \
  -display_option {{Layers/*} false} \
  -display_option {{Blockages/*} false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $image
if {![file exists $image]} {
  error "image: $image was not written"
}
puts "image: wrote $image, [file size $image] bytes"
