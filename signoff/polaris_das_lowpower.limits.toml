# Polaris-DAS demodulator limits, low-power revision

kind = "block"
kit = "sky130hd"

# ceiling at twice the planned 36,000 cells
cells = 72000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# each SRAM counted at 6 mW
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# sample clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# APB clock
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# phase stream ready
[[timing.port]]
name = ["phase_ready"]
modes = ["func"]
input_ns = [0.0, 6.0]

# phase stream outputs
[[timing.port]]
name = ["phase_*"]
modes = ["func"]
output_ns = [0.0, 5.3]

# ADC bus
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 5.3]

# through-bus entry
[[timing.port]]
name = ["thru_in_*"]
modes = ["func"]
input_ns = [0.0, 6.0]

# through-bus exit
[[timing.port]]
name = ["thru_out_*"]
modes = ["func"]
output_ns = [0.0, 5.3]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# tester, a quarter of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# neighbors' drivers and loads
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# sustained workload: one channel per 32 cycles
[[goal]]
figure = "bench_cycles_per_channel"
max = 32.0

# outline fixed at RTL freeze: 46% utilization at 1.7:1 from the frozen
# netlist, a die of about 3,003 x 1,776 um
[[goal]]
figure = "die_area_um2"
min = 5325000.0
max = 5340000.0

# workload power at tt, the eight SRAMs counted at 6 mW each included:
# at most 105 mW, against 129.4 mW in the base revision
[[goal]]
figure = "power_mw"
max = 105.0
