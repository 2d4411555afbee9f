include = ["signoff/polaris_das.limits.toml", "signoff/polaris_das.power.toml"]
design = "metal/design.json"

# Build folder of the base, which a run on a copy of the layouts can name with -D build=FOLDER
[vars]
build = "build/polaris_das"

[files]
synth = "$build/metal/synth/polaris_das.v"
def = "$build/metal/6_final.def"
gds = "$build/metal/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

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

# Frozen since release 1.3's ECO revision, as rebuilt by make
# The change is wiring on mcon and met1 to met4 with their vias. A DEF via
# spans the layers on both sides of it, so the new mcon vias touch li1 there
# and only met5 and via4 stay listed. The GDS comparison of the hand-off
# shows li1 and every layer below it unchanged.
[frozen]
start = "$build/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["spare_c03_dff_*", "spare_c04_dff_*", "spare_c27_dff_*", "spare_c32_dff_1", "u_reset_apb_clk.*", "u_alert_sync.*", "u_apb_regs.alert_dropped*"]
reason = "metal-only change on the spare cells: the ALERTS register and its crossing, with every cell, the fill, the outline and the pins of the ECO revision kept. The seven spare flops that the change uses take the new registers' names and join a leaf net of the clk or pclk tree, so the tree gains these sinks and no clock cell changes"
