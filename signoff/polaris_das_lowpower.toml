# The base's feed points serve, since the outline and grid are the base's
include = ["signoff/polaris_das_lowpower.limits.toml", "signoff/polaris_das.power.toml"]
design = "lowpower/design.json"

# Build folder, which a run on a copy of the layout can name with -D build=FOLDER
[vars]
build = "build/polaris_das_lowpower"

[files]
synth = "$build/synth/polaris_das.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8_open.lef"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8_open.lef"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_enable", "u_config_sync.ack", "u_config_sync.flush", "u_config_sync.flush_ack", "u_config_sync.req", "u_config_sync.snap_ack", "u_config_sync.snap_req", "u_config_sync.was_reset"]
reason = "single-bit levels of the enable and of the commit, flush, snapshot and reset-flag handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_alert_sync.toggle"]
reason = "drop toggle, a level that flips once a drop, through a two-flop synchronizer into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_gauge", "u_apb_regs.cfg_laser_delay", "u_apb_regs.cfg_channels", "u_apb_regs.cfg_shift", "u_apb_regs.g_coef[*].coef_word"]
reason = "configuration fields, which refuse writes while a commit is pending; the active copy loads under the synchronized commit request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_pulses", "u_config_sync.held_drops"]
reason = "counter snapshot, held in clk until the pclk copies load under the synchronized acknowledge"

# The drop alert bench, whose plusargs repeat ALERTS_PLUSARGS of metal/alerts_sim.mk
[[extra_bench]]
top = "alerts_tb"
files = ["tb/alerts_tb.sv"]
plusargs = ["+test=rules", "+test=latency"]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits 1:0 are ignored"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, the edge of their tables, which no cell drives; the SDC's limit holds them"


# The unwrap bank and counter snapshot bench, whose plusargs repeat LOWPOWER_BENCH_PLUSARGS of lowpower/bench.mk
[[extra_bench]]
top = "lowpower_tb"
files = ["tb/lowpower_tb.sv"]
plusargs = ["+test=unwrap_banks", "+test=snapshot"]
