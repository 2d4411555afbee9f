# Port slack by group

set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set views [file dirname $::env(DB)]/views
if {![file exists $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]} {
  set views [file dirname $::env(DB)]/../views
}

# Read the corners and the layout
define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty -corner slow $views/${sram}_TT_1p8V_25C.lib
  read_liberty -corner fast $views/${sram}_TT_1p8V_25C.lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
puts "ports: $::env(DB) with $::env(SDC), $::env(SPEF_SLOW) and $::env(SPEF_FAST)"

# Report the worst slack of each group
proc worst {ports delay corner} {
  set worst ""
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay -corner $corner]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -corner $corner]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "ports: no timed path at $ports"
  }
  return [format %.3f $worst]
}
foreach {group ports} {
  "through-bus out" thru_out_*
  "phase stream out" {phase_valid phase_data* phase_channel* phase_last}
  "phase_ready in" phase_ready
  "ADC bus in" adc_*
} {
  puts "ports: $group, setup [worst $ports max slow] ns at ss_100C_1v60, hold [worst $ports min fast] ns at ff_n40C_1v95"
}
