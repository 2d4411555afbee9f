# Polaris-DAS pin order procedures

# Expand name[a:b] into its bits, in that order
proc expand_pins {words} {
  set pins {}
  foreach word $words {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend pins "$name\[$i\]"
      }
    } else {
      lappend pins $word
    }
  }
  return $pins
}

# Read a pin order file into groups of edge, layer, from, to and pins
proc read_pin_order {file} {
  set groups {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    regsub {#.*$} $line {} line
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string is space [string index $line 0]]} {
      if {[llength $groups] == 0} {
        error "pin order: $file continues a group before the first"
      }
      set group [lindex $groups end]
      lset group 4 [concat [lindex $group 4] [expand_pins $line]]
      lset groups end $group
      continue
    }
    lassign $line edge layer from to
    if {$edge ni {north south east west} || $layer ni {met2 met3} || ![string is double -strict $from] || ![string is double -strict $to] || $from >= $to} {
      error "pin order: $file: cannot read '$line'"
    }
    lappend groups [list $edge $layer $from $to [expand_pins [lrange $line 4 end]]]
  }
  close $stream
  return $groups
}

# Check that every port is listed exactly once
proc check_pin_order {groups file} {
  array set listed {}
  foreach group $groups {
    foreach pin [lindex $group 4] {
      if {[info exists listed($pin)]} {
        error "pin order: $pin is listed twice in $file"
      }
      set listed($pin) 1
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![info exists listed($name)]} {
      error "pin order: port $name is missing from $file"
    }
    unset listed($name)
  }
  if {[array size listed] > 0} {
    error "pin order: $file lists pins that are not ports: [lsort [array names listed]]"
  }
}

# Spread a group of pins over its stretch, on tracks
# Each pin sits at the middle of its slot, on the nearest track of its layer.
proc place_pin_group {edge layer from to pins} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  set pitch [dict get {met2 0.46 met3 0.68} $layer]
  set offset [expr {$pitch / 2.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pin order: $count pins on the $edge edge from [format %.2f $from] to [format %.2f $to] um on $layer"
}
