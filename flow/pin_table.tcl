# Polaris-DAS pin table

set db_file $::env(DB)
set table_file $::env(TABLE)
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Find each pin's edge, layer and centre
set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "pins: [$bterm getName] has [llength $pins] pin shapes"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    error "pins: [$bterm getName] is not on an edge of the die"
  }
  lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
}

# Write the rows by edge and position
set order {}
foreach row $rows {
  set along [expr {[lindex $row 2] in {north south} ? [lindex $row 4] : [lindex $row 5]}]
  lappend order [list [lsearch {west south east north} [lindex $row 2]] $along $row]
}
set stream [open $table_file w]
puts $stream "pin,direction,edge,layer,x_um,y_um"
foreach item [lsort -integer -index 0 [lsort -real -index 1 $order]] {
  puts $stream [join [lindex $item 2] ,]
}
close $stream
puts "pins: [llength $rows] pins of $db_file written to $table_file"
