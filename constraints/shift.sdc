# Polaris-DAS scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Select the scan path at every flop, because this mode shifts the chains.
set_case_analysis 1 [get_ports scan_en]
# Open the clock gates and bypass the reset synchronizers as the tester expects.
set_case_analysis 1 [get_ports test_mode]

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

# clk: tester ports of chains 0 to 6 and the clk side of the block
# With test_mode at 1 the tester drives rst_n straight onto the flops, so it is
# timed as a clocked input here.
set outside [at_mean_arrival clk]

set clk_inputs [get_ports {rst_n scan_en test_mode adc_* phase_ready thru_in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {phase_valid phase_data* phase_channel* phase_last thru_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 10.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 10.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# pclk: tester ports of chain 7 and the APB side
set outside [at_mean_arrival pclk]

set pclk_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$outside -max 10.0 $pclk_inputs
set_input_delay {*}$outside -min 0.0 $pclk_inputs
set_output_delay {*}$outside -max 10.0 $pclk_outputs
set_output_delay {*}$outside -min 0.0 $pclk_outputs

# Crossings between clk and pclk
# Functional paths between the domains stay in the netlist in shift. Bound each
# to one tester period, since no chain crosses and the clocks are not related.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound the pclk to clk crossing to one tester period for the same reason.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The tester clocks are not related, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from pclk to clk either, since the tester clocks are not related.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
