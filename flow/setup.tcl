# Polaris-DAS stage set-up

# Set the paths
set build    $::env(BUILD)
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams    {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set_thread_count $threads
file mkdir $build

# Copy the SRAM views without their pin slew limit
# The macros ask for 0.04 ns on address and mask pins, which no cell can
# drive, so repair_design stops on them. The copy leaves the library's
# default of 0.5 ns in force there.
file mkdir $build/views
set sram_libs {}
foreach sram $srams {
  set source [open $sram_dir/lib/${sram}_TT_1p8V_25C.lib]
  set text [read $source]
  close $source
  regsub -all {\n\s*max_transition\s*:\s*[0-9.]+\s*;} $text "" text
  set copy $build/views/${sram}_TT_1p8V_25C.lib
  set sink [open $copy w]
  puts -nonewline $sink $text
  close $sink
  lappend sram_libs $copy
}

# Read the corners
define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $sram_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# Load the design
if {$stage_input eq "netlist"} {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_verilog $::env(NETLIST)
  link_design polaris_das
} else {
  read_db $build/$stage_input.odb
}

# Read the constraints
# Keep what the reader says, so that a stage can refuse constraints that
# match nothing.
set ::clock_tree_built 0
tee -variable sdc_messages [list read_sdc $::env(SDC)]
set sdc_misses [regexp -all -line {not found|does nothing} $sdc_messages]

# Set the derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Set the wire parasitics
source $platform/setRC.tcl

# Keep probe and low-power cells out
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}
set_dont_use $dont_use

# Set the routing layers
# A fresh netlist has no tracks yet, so the floorplan sets the layers itself.
proc set_layers {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
}
if {$stage_input ne "netlist"} {
  set_layers
}
