# ECO frozen cells and exit pins

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/polaris_das"}]
set base_path [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "$build/6_final.def"}]
set eco_path [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$build/eco/6_final.def"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set clocks {clk pclk}
set exit_ports {thru_out_valid}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend exit_ports "thru_out_data\[$bit\]"
}

set failures 0
set checks 0
proc report {passed name detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts "eco-frozen: pass $name: $detail"
  } else {
    puts "eco-frozen: FAIL $name: $detail"
    incr failures
  }
}
proc give_up {message} {
  puts "eco-frozen: $message"
  puts "eco-frozen: FAIL"
  exit 1
}

# Read the libraries
read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib
}
set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach sram $srams {
  lappend lefs $sram_dir/lef/$sram.lef
}

# Read the ECO into the session's database and the base into a second one
# The ECO comes first so that a test case can change it through ord::get_db_block.
foreach path [list $eco_path $base_path] {
  if {![file exists $path]} {
    give_up "$path is missing"
  }
}
foreach lef $lefs {
  read_lef $lef
}
if {[file extension $eco_path] eq ".odb"} {
  set status [catch {read_db $eco_path} error]
} else {
  set status [catch {read_def $eco_path} error]
}
if {$status} {
  give_up "cannot read $eco_path: $error (a database from the router is read as its DEF)"
}
set eco_block [ord::get_db_block]
puts "eco-frozen: read the ECO, $eco_path"

set base_db [odb::dbDatabase_create]
if {[file extension $base_path] eq ".odb"} {
  set status [catch {odb::read_db $base_db $base_path} error]
} else {
  foreach lef $lefs {
    odb::read_lef $base_db $lef
  }
  set status [catch {odb::read_def [$base_db getTech] $base_path} error]
}
if {$status || [$base_db getChip] eq "NULL"} {
  give_up "cannot read $base_path: $error (a database from the router is read as its DEF)"
}
set base_block [[$base_db getChip] getBlock]
set dbu [$eco_block getDbUnitsPerMicron]
if {[$base_block getDbUnitsPerMicron] != $dbu} {
  give_up "the base has [$base_block getDbUnitsPerMicron] database units a micron and the ECO $dbu"
}
puts "eco-frozen: read the base, $base_path"

# Apply a test case on top of the ECO
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
  puts "eco-frozen: applied the test case $::env(CHECK_CASE)"
}

# Sort the masters by their timing arcs
# A master with a check or a register arc is sequential: flops, scan flops,
# latches, clock gates and the SRAMs. A combinational arc from the pin that a
# clock reaches carries the clock on, as in buffers, inverters and gates.
array set master_kind {}
array set passes_clock {}
proc master_kind {name} {
  global master_kind passes_clock
  if {[info exists master_kind($name)]} {
    return $master_kind($name)
  }
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL" || $cell eq ""} {
    set master_kind($name) none
    return none
  }
  set kind combinational
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    if {[regexp {setup|hold|recovery|removal|Reg |Latch } $role]} {
      set kind sequential
    }
    if {$role eq "combinational"} {
      lappend passes_clock($name,[[$arc_set from] name]) [[$arc_set to] name]
    }
  }
  set master_kind($name) $kind
  return $kind
}

proc physical {name} {
  regexp {__(fill|decap|tapvpwrvgnd|diode)_} $name
}

# Describe the cells of a block by name
proc describe_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[physical $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list $master $x $y [$inst getOrient] [master_kind $master]]
  }
  return $cells
}

# Walk a clock from its port to the sinks
# Returns the tree cells and, for every load on the clock's nets, the net
# and its driver.
proc walk_clock {block port} {
  global passes_clock
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    return -code error "no port $port"
  }
  set tree {}
  set loads {}
  set sinks 0
  set others {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver "port $port"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      dict set loads "[$inst getName]/$pin" [list [$net getName] $driver]
      if {![info exists passes_clock($master,$pin)]} {
        if {[master_kind $master] eq "sequential"} {
          incr sinks
        } else {
          lappend others $master
        }
        continue
      }
      dict set tree [$inst getName] 1
      foreach output $passes_clock($master,$pin) {
        set next [$inst findITerm $output]
        if {$next ne "NULL" && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return [list [dict keys $tree] $loads $sinks $others]
}

# Collect what is frozen in each block
foreach side {base eco} {
  set block [set ${side}_block]
  set cells($side) [describe_cells $block]
  set frozen($side) {}
  dict for {name cell} $cells($side) {
    if {[lindex $cell 4] eq "sequential"} {
      dict set frozen($side) $name sequential
    }
  }
  set loads($side) {}
  foreach clock $clocks {
    if {[catch {walk_clock $block $clock} walked]} {
      give_up "$side: $walked"
    }
    lassign $walked tree clock_loads sinks others
    foreach name $tree {
      if {![dict exists $frozen($side) $name]} {
        dict set frozen($side) $name "clock cell"
      }
    }
    set loads($side) [dict merge $loads($side) $clock_loads]
    set other_masters [lsort -unique $others]
    set other_text [expr {[llength $others] ? " ([join $other_masters {, }])" : ""}]
    puts "eco-frozen: $side: $clock has [llength $tree] tree cells, $sinks sinks and [llength $others] other loads$other_text"
  }
  set counts [dict create sequential 0 "clock cell" 0]
  dict for {name kind} $frozen($side) {
    dict incr counts $kind
  }
  puts "eco-frozen: $side: [dict size $cells($side)] cells, [dict get $counts sequential] sequential, [dict get $counts {clock cell}] more on the clock trees"
}

# Every master needs a timing view, or the sort above means nothing
set unknown {}
foreach name [array names master_kind] {
  if {$master_kind($name) eq "none"} {
    lappend unknown $name
  }
}
if {[llength $unknown] > 0} {
  give_up "no timing view for [llength $unknown] masters: [lrange [lsort $unknown] 0 9]"
}

# Compare the frozen cells
set sequential_count 0
set clock_cell_count 0
array set problems {}
dict for {name kind} $frozen(base) {
  if {$kind eq "sequential"} {
    incr sequential_count
  } else {
    incr clock_cell_count
  }
  if {![dict exists $cells(eco) $name]} {
    lappend problems(removed) $name
    continue
  }
  lassign [dict get $cells(base) $name] master x y orient
  lassign [dict get $cells(eco) $name] eco_master eco_x eco_y eco_orient
  if {$master ne $eco_master} {
    lappend problems(resized) "$name $master to $eco_master"
  }
  if {$x != $eco_x || $y != $eco_y || $orient ne $eco_orient} {
    lappend problems(moved) [format "%s from (%.3f, %.3f) %s to (%.3f, %.3f) %s" $name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient [expr {$eco_x / double($dbu)}] [expr {$eco_y / double($dbu)}] $eco_orient]
  }
}
dict for {name kind} $frozen(eco) {
  if {![dict exists $frozen(base) $name]} {
    lappend problems(added) $name
  }
}

# Tell a rename from a removal and an addition at the same place
if {[info exists problems(removed)] && [info exists problems(added)]} {
  set places {}
  foreach name $problems(added) {
    dict lappend places [lrange [dict get $cells(eco) $name] 0 3] $name
  }
  set removed {}
  set renamed {}
  foreach name $problems(removed) {
    set place [lrange [dict get $cells(base) $name] 0 3]
    if {[dict exists $places $place]} {
      set new [lindex [dict get $places $place] 0]
      lappend problems(renamed) "$name to $new"
      dict set renamed $new 1
    } else {
      lappend removed $name
    }
  }
  set problems(removed) $removed
  set added {}
  foreach name $problems(added) {
    if {![dict exists $renamed $name]} {
      lappend added $name
    }
  }
  set problems(added) $added
}
foreach name [expr {[info exists problems(removed)] ? $problems(removed) : {}}] {
  lappend problems(removed_text) "$name ([dict get $frozen(base) $name])"
}
foreach name [expr {[info exists problems(added)] ? $problems(added) : {}}] {
  lappend problems(added_text) "$name ([dict get $frozen(eco) $name])"
}
foreach what {removed added renamed resized moved} {
  set key [expr {$what in {removed added} ? "${what}_text" : $what}]
  set found [expr {[info exists problems($key)] ? $problems($key) : {}}]
  foreach item [lrange $found 0 4] {
    puts "eco-frozen:   $what: $item"
  }
  if {[llength $found] > 5} {
    puts "eco-frozen:   $what: [expr {[llength $found] - 5}] more"
  }
  report [expr {[llength $found] == 0}] "frozen cells $what" \
    "[llength $found] of the base's [expr {$sequential_count + $clock_cell_count}] frozen cells"
}

# Compare the clock nets at every load
set changed {}
dict for {load where} $loads(base) {
  if {![dict exists $loads(eco) $load]} {
    lappend changed "$load left the clock nets (was on [lindex $where 0])"
  } elseif {[dict get $loads(eco) $load] ne $where} {
    lassign $where net driver
    lassign [dict get $loads(eco) $load] eco_net eco_driver
    lappend changed "$load from $net ($driver) to $eco_net ($eco_driver)"
  }
}
set joined {}
dict for {load where} $loads(eco) {
  if {![dict exists $loads(base) $load]} {
    lappend joined "$load joined [lindex $where 0]"
  }
}
foreach item [concat [lrange $changed 0 4] [lrange $joined 0 4]] {
  puts "eco-frozen:   clock net: $item"
}
report [expr {[llength $changed] + [llength $joined] == 0}] "clock nets" \
  "[llength $changed] of the base's [dict size $loads(base)] loads on $clocks changed net or driver, [llength $joined] loads joined"

# Compare the outline
set base_die [$base_block getDieArea]
set die [$eco_block getDieArea]
set base_outline [list [$base_die xMin] [$base_die yMin] [$base_die xMax] [$base_die yMax]]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
report [expr {$outline eq $base_outline}] "outline" "die $outline dbu, base $base_outline"

# Check the exit pins against the east third of the north edge
set east_third [expr {[$die xMin] + 2.0 * ([$die xMax] - [$die xMin]) / 3.0}]
set outside {}
set west_most ""
set east_most ""
foreach port $exit_ports {
  set bterm [$eco_block findBTerm $port]
  if {$bterm eq "NULL"} {
    lappend outside "$port is no port"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    lappend outside "$port has no placed shape"
    continue
  }
  foreach box $boxes {
    set x1 [$box xMin]
    set x2 [$box xMax]
    if {$west_most eq "" || $x1 < $west_most} {
      set west_most $x1
    }
    if {$east_most eq "" || $x2 > $east_most} {
      set east_most $x2
    }
    if {[$box yMax] != [$die yMax]} {
      lappend outside [format "%s at y %.3f um, off the north edge" $port [expr {[$box yMax] / double($dbu)}]]
    } elseif {$x1 < $east_third || $x2 > [$die xMax]} {
      lappend outside [format "%s at x %.3f to %.3f um" $port [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
    }
  }
}
foreach item [lrange $outside 0 4] {
  puts "eco-frozen:   exit pin: $item"
}
if {$west_most ne ""} {
  puts [format "eco-frozen: exit pins span x %.3f to %.3f um, the east third starts at %.3f um" \
    [expr {$west_most / double($dbu)}] [expr {$east_most / double($dbu)}] [expr {$east_third / double($dbu)}]]
}
report [expr {[llength $outside] == 0}] "exit pins" \
  "[llength $outside] of [llength $exit_ports] exit pins outside the east third of the north edge"

# Give the verdict
puts "eco-frozen: compared $sequential_count sequential cells, $clock_cell_count clock cells and [dict size $loads(base)] clock loads"
if {$failures > 0} {
  puts "eco-frozen: $failures of $checks checks failed"
  puts "eco-frozen: FAIL"
  exit 1
}
puts "eco-frozen: PASS"
