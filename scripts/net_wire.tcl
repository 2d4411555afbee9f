# Routed wire by net and layer

set build $::env(BUILD)
set database [expr {[info exists ::env(WIRE_DB)] ? $::env(WIRE_DB) : "$build/4_route.odb"}]
set out $::env(CONGESTION_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "wire: routed nets of $database into $out"

# Mark the through-bus nets
# The bus runs from the thru ports through the stage flops, and the repair
# steps put buffers along it, so the mark follows buffers and inverters out
# from the ports and the flops' D and Q until it meets other logic.
proc is_repeater {inst} {
  return [regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|dlygate)_} [[$inst getMaster] getName]]
}
array set bus {}
set front {}
foreach net [$block getNets] {
  set member 0
  foreach bterm [$net getBTerms] {
    if {[string match thru_* [$bterm getName]]} {
      set member 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^u_thru_bus\W} [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] in {D Q}} {
      set member 1
    }
  }
  if {$member} {
    set bus([$net getName]) 1
    lappend front $net
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other getSigType] ne "SIGNAL" || [info exists bus([$other_net getName])]} {
          continue
        }
        set bus([$other_net getName]) 1
        lappend next $other_net
      }
    }
  }
  set front $next
}
puts "wire: [array size bus] through-bus nets"

# Find the port that each port buffer serves
array set served {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match port_buffer_* [[$iterm getInst] getName]]} {
      set served([[$iterm getInst] getName]) [$bterm getName]
    }
  }
}

# Return the cell or port that drives a net through any repeaters
proc net_origin {net} {
  for {set step 0} {$step < 40} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] > 0 ? "port [[lindex $bterms 0] getName]" : ""}]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![is_repeater $inst] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

# Write each net's kind, port, origin, pins, pin box and clock gate enables
set sink [open $out/nets.csv w]
puts $sink "net,kind,port,origin,pins,x1,y1,x2,y2,gates"
set names {}
set clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  lappend names $name
  if {[$net getSigType] eq "CLOCK"} {
    set kind clock
    incr clocks
  } elseif {[info exists bus($name)]} {
    set kind bus
  } else {
    set kind signal
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  set points {}
  set gates 0
  foreach iterm [$net getITerms] {
    if {[info exists served([[$iterm getInst] getName])]} {
      set port $served([[$iterm getInst] getName])
    }
    if {[[$iterm getMTerm] getName] eq "GATE" && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] == 0} {
    continue
  }
  set x1 [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
  set x2 [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  set y2 [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
  puts $sink [format "%s,%s,%s,%s,%d,%.2f,%.2f,%.2f,%.2f,%d" $name $kind $port [net_origin $net] [llength $points] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $gates]
}
close $sink
puts "wire: [llength $names] nets, $clocks of them clock nets, in $out/nets.csv"

# Write each cell's place
set sink [open $out/cells.csv w]
puts $sink "cell,master,x,y,width,height"
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  puts $sink [format "%s,%s,%.2f,%.2f,%.2f,%.2f" [$inst getName] [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
close $sink
puts "wire: [llength [$block getInsts]] cells in $out/cells.csv"

# Write each net's routed wire by layer
report_wire_length -net $names -detailed_route -verbose -file $out/route_nets.txt
puts "wire: routed wire of [llength $names] nets in $out/route_nets.txt"
