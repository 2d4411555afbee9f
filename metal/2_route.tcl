# Polaris-DAS metal-only revision, step 2: routing of the changed nets

# Read the patched layout from its DEF
# A scratch session from the DEF, since every held net is made special here
# and only the changed nets' new wires leave it.
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count $::env(FLOW_THREADS)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef $build/views/${sram}_open.lef
}
read_def $build/1_patch.def
set block [ord::get_db_block]
file mkdir $build/reports

# Hold every other net's wiring
# Each routed net that the patch left alone becomes special, with its wires
# and vias as special shapes, so that the routers take them as fixed and
# neither move nor reroute them. The router moves routed neighbours
# otherwise, whatever their wire type.
set handle [open $build/changed_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal: $held nets held with $shapes shapes"

# Check that the changed nets have no wire left
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: changed net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    error "metal: changed net $name still has wires"
  }
}

# Route the changed nets on met1 to met4
# Antenna faults are cured by metal bridges alone, since a diode would be a
# new cell in the base layers.
set_routing_layers -signal met1-met4
global_route -guide_file $build/2_route.guide
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
  -output_drc $build/reports/2_route_drc.rpt -verbose 1


# Count what the router left
set violations 0
if {[file exists $build/reports/2_route_drc.rpt]} {
  set handle [open $build/reports/2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "metal: $violations routing violations"
if {$violations > 0} {
  error "metal: $violations routing violations"
}

# Save the new wires
# The held nets lose their shapes here, because the patched layout keeps
# their wiring as it was and DEF cannot write some of their patches as
# special wires.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $build/2_route.def
