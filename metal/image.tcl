# Picture of the metal-only change

set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# Read the layout
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $::env(DEF)

# Highlight the rerouted nets and the used spares
set handle [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $handle]] "\n"]
close $handle
foreach name $changed {
  select -type Net -name $name -highlight 0
}
set handle [open $::env(SPARES_USED)]
foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
  set fields [split $line ","]
  if {[lindex $fields 5] eq "used"} {
    select -type Inst -name [lindex $fields 6] -highlight 1
  }
}
close $handle

# Write the picture with the signal wires of the held nets left out
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "image: $::env(IMAGE) was not written"
}
puts "image: wrote $::env(IMAGE)"
