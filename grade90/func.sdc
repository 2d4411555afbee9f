# Polaris-DAS functional mode, 90 MHz grade

# Clocks
create_clock -name clk -period 11.111 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan shift off, because the chains carry no data in this mode.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off so that the clock gates and reset synchronizers work as in use.
set_case_analysis 0 [get_ports test_mode]

# Environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# Limit slew everywhere to the cells' own default, which also holds the SRAM
# address and mask pins in place of their 0.04 ns table edge.
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they carry twice the OCV of the cells.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# clk: ADC bus, phase stream, through-bus
set outside [at_mean_arrival clk]

set adc_inputs [get_ports adc_*]
set_input_delay {*}$outside -max 5.3 $adc_inputs
set_input_delay {*}$outside -min 0.0 $adc_inputs

set_input_delay {*}$outside -max 6.0 [get_ports phase_ready]
set_input_delay {*}$outside -min 0.0 [get_ports phase_ready]

set phase_outputs [get_ports {phase_valid phase_data* phase_channel* phase_last}]
set_output_delay {*}$outside -max 5.3 $phase_outputs
set_output_delay {*}$outside -min 0.0 $phase_outputs

set_input_delay {*}$outside -max 6.0 [get_ports thru_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports thru_in_*]
set_output_delay {*}$outside -max 5.3 [get_ports thru_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports thru_out_*]

# pclk: APB
set outside [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 8.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 8.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# Scan chains
# Tie the scan inputs, which carry data only in shift, so that the first flop
# of each chain has a constant on SCD here instead of an unclocked start.
set_case_analysis 0 [get_ports scan_in*]
# The chain outputs have no budget in this mode, so bound them to the tester's
# 10 ns to keep the last flop of each chain timed.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports scan_out*]

# Resets
# The resets assert asynchronously and release through their own synchronizers,
# so their paths are bounded in delay and have no removal check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Drop the removal check on the asynchronous resets, which the synchronizers cover.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Bound each crossing to one period of the capturing clock, so a value held for
# a handshake has settled before the synchronized request samples it.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound the pclk to clk crossing to one clk period for the same reason.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from pclk to clk either, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
