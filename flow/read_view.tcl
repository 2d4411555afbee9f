# Liberty view read-back

set view $::env(VIEW)
set wrapper $::env(WRAPPER)
set library [file rootname [file tail $view]]
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Read the view and the abstract beside it
read_liberty $view
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef [file dirname $view]/polaris_das.lef

# List the ports and buses of the cell
set directions {}
set bits {}
foreach pin [get_lib_pins $library/polaris_das/*] {
  set direction [get_property $pin direction]
  if {$direction ni {input output}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} [get_name $pin] -> name index]} {
    dict lappend bits $name $index
  } else {
    dict set directions [get_name $pin] $direction
  }
}
set ports [lsort [dict keys $directions]]
if {![llength $ports]} {
  error "views: no ports of polaris_das in $view"
}
set declarations {}
foreach port $ports {
  set range ""
  if {[dict exists $bits $port]} {
    set indices [lsort -integer [dict get $bits $port]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend declarations "  [dict get $directions $port] $range$port;"
}

# Link one instance in a wrapper of the same ports
set out [open $wrapper w]
puts $out "module polaris_das_wrapper ([join $ports {, }]);"
puts $out [join $declarations \n]
puts $out "  polaris_das u_block ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design polaris_das_wrapper

# Time the outputs through the view at its own conditions
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
# Propagate the clocks, because with ideal clocks the timer takes the view's
# clock tree path off its clock-to-output arcs.
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]
set timed 0
set untimed {}
foreach port [all_outputs] {
  with_output_to_variable text [list report_arrival -digits 4 $port]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> clock rise_early rise_late fall_early fall_late]} {
    incr timed
    if {[get_name $port] eq "phase_valid"} {
      puts "views: read back phase_valid from $clock, rise $rise_early to $rise_late ns, fall $fall_early to $fall_late ns"
    }
  } else {
    lappend untimed [get_name $port]
  }
}
if {[llength $untimed] > 0} {
  error "views: [llength $untimed] outputs of $view are not timed through it, [lrange $untimed 0 4]"
}
puts "views: read back $view, [llength $ports] ports, $timed outputs timed through its arcs"
