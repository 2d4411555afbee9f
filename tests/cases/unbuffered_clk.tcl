# Unbuffered clk

# Collect the clk tree down to its clock gates
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set tree {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend tree $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Hang every sink on the port net
set moved 0
foreach inst $tree {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $tree [$iterm getInst]] < 0} {
        $iterm disconnect
        $iterm connect $clock_net
        incr moved
      }
    }
  }
}

# Remove the tree cells and their nets
foreach inst $tree {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $clock_net && [$net getSigType] ni {POWER GROUND}} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
puts "case: removed [llength $tree] clk tree cells and moved $moved pins onto clk"
