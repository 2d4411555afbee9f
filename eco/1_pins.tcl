# Polaris-DAS ECO, round 1: exit pins

set stage_input ../6_final
source flow/setup.tcl
source flow/pin_order.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Time the base against the revised budgets
# The base's own extraction gives the slack before any change.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
source flow/shift_mode.tcl
read_spef $build/../4_route.spef
proc report_ports {label} {
  foreach {group ports} {
    "through-bus out" thru_out_*
    "phase stream out" {phase_valid phase_data* phase_channel* phase_last}
    "phase_ready in" phase_ready
    "ADC bus in" adc_*
  } {
    set worst ""
    foreach port [get_ports $ports] {
      set pin [get_full_name $port]
      set direction [get_property $port direction]
      set paths [expr {$direction eq "input" ? [find_timing_paths -from $port -path_delay max -scene slow] : [find_timing_paths -to $port -path_delay max -scene slow]}]
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    puts "eco: $label, $group worst setup slack [format %.3f $worst] ns at slow"
  }
}
report_ports "base with the revised budgets"

# Take out the fill
remove_fillers

# Move the exit pins
set groups [read_pin_order eco/pin_order.txt]
check_pin_order $groups eco/pin_order.txt
proc pin_box {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes]
  return [lmap b $box {list [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]}]
}
set moved {}
foreach group $groups {
  set before {}
  foreach pin [lindex $group 4] {
    lappend before [pin_box $pin]
  }
  place_pin_group {*}$group
  foreach pin [lindex $group 4] box $before {
    if {[pin_box $pin] ne $box} {
      lappend moved $pin
    }
  }
}
puts "eco: [llength $moved] pins moved"

# Drop the wires to the moved pins
set cut 0
foreach pin $moved {
  set net [[$block findBTerm $pin] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cut
  }
}
puts "eco: wires of $cut nets taken out"

write_db $build/1_pins.odb
set stream [open $build/moved_pins.txt w]
puts $stream [join $moved "\n"]
close $stream
