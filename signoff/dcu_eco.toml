include = "signoff/dcu.limits.toml"
name = "dcu_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synthesis/synth.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/dcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcu_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dcu_bist.sdc"]

# ports outside the interface budgets
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_in*", "scan_out*"]
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In shift the tester drives and strobes every port 2 ns from the edge.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sram macros
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/models/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch joins the pclk flops of a chain to the clk flops after them"

# interface
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "every APB access takes two cycles, so apb_pready is tied high"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32 bits wide and word aligned"

[[allow]]
what = "unread_input"
names = ["core_req_perms[4]", "core_req_perms[5]", "core_req_perms[6]", "core_req_perms[7]",
         "core_req_perms[8]", "core_req_perms[9]", "core_req_perms[10]", "core_req_perms[11]",
         "core_req_perms[12]", "core_req_perms[13]", "core_req_perms[14]"]
reason = "capability permission bits 14 to 4 are ignored"

[[allow]]
what = "unread_input"
names = ["l2_fill_last"]
reason = "the L2 port counts the four beats of a fill itself, and only the testbench assertions read l2_fill_last"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each reset port passes a two-flop synchronizer in its own domain before it acts"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.*", "u_core.*"]
to = ["u_config.*_sync.first*"]
gated_by = ["u_config.u_reset_bridge.*"]
reason = "handshake toggles, reset requests, Gray pointers and counters, and the BIST status pass two-flop synchronizers, which the reset bridge holds"

[[crossing]]
scheme = "qualified"
from = ["u_config.*", "u_core.*"]
reason = "configuration and command words are held until a synchronized toggle takes them, fault log words until the synchronized Gray pointer covers them, and BIST results until the synchronized done"

# power
[power]
workload = "test=workload"

# Bumps keep the package's 50 um pitch in two staggered rows at y = 23.06 and
# 73.06 um, VDD and VSS alternating along each. A bump's pad feeds the straps of its
# net within 7 um of its centre, each given as three points 6 um apart. Written by
# scripts/bump_sources.py.
sources.VDD = [["M9", 62.16, 17.06], ["M9", 62.16, 23.06], ["M9", 62.16, 29.06], ["M9", 67.16, 17.06],
               ["M9", 67.16, 23.06], ["M9", 67.16, 29.06], ["M9", 162.16, 17.06], ["M9", 162.16, 23.06],
               ["M9", 162.16, 29.06], ["M9", 167.16, 17.06], ["M9", 167.16, 23.06], ["M9", 167.16, 29.06],
               ["M9", 262.16, 17.06], ["M9", 262.16, 23.06], ["M9", 262.16, 29.06], ["M9", 267.16, 17.06],
               ["M9", 267.16, 23.06], ["M9", 267.16, 29.06], ["M9", 362.16, 17.06], ["M9", 362.16, 23.06],
               ["M9", 362.16, 29.06], ["M9", 367.16, 17.06], ["M9", 367.16, 23.06], ["M9", 367.16, 29.06],
               ["M9", 37.16, 67.06], ["M9", 37.16, 73.06], ["M9", 37.16, 79.06], ["M9", 42.16, 67.06],
               ["M9", 42.16, 73.06], ["M9", 42.16, 79.06], ["M9", 137.16, 67.06], ["M9", 137.16, 73.06],
               ["M9", 137.16, 79.06], ["M9", 142.16, 67.06], ["M9", 142.16, 73.06], ["M9", 142.16, 79.06],
               ["M9", 237.16, 67.06], ["M9", 237.16, 73.06], ["M9", 237.16, 79.06], ["M9", 242.16, 67.06],
               ["M9", 242.16, 73.06], ["M9", 242.16, 79.06], ["M9", 337.16, 67.06], ["M9", 337.16, 73.06],
               ["M9", 337.16, 79.06], ["M9", 342.16, 67.06], ["M9", 342.16, 73.06], ["M9", 342.16, 79.06]]
sources.VSS = [["M9", 9.66, 17.06], ["M9", 9.66, 23.06], ["M9", 9.66, 29.06], ["M9", 14.66, 17.06],
               ["M9", 14.66, 23.06], ["M9", 14.66, 29.06], ["M9", 19.66, 17.06], ["M9", 19.66, 23.06],
               ["M9", 19.66, 29.06], ["M9", 109.66, 17.06], ["M9", 109.66, 23.06], ["M9", 109.66, 29.06],
               ["M9", 114.66, 17.06], ["M9", 114.66, 23.06], ["M9", 114.66, 29.06], ["M9", 119.66, 17.06],
               ["M9", 119.66, 23.06], ["M9", 119.66, 29.06], ["M9", 209.66, 17.06], ["M9", 209.66, 23.06],
               ["M9", 209.66, 29.06], ["M9", 214.66, 17.06], ["M9", 214.66, 23.06], ["M9", 214.66, 29.06],
               ["M9", 219.66, 17.06], ["M9", 219.66, 23.06], ["M9", 219.66, 29.06], ["M9", 309.66, 17.06],
               ["M9", 309.66, 23.06], ["M9", 309.66, 29.06], ["M9", 314.66, 17.06], ["M9", 314.66, 23.06],
               ["M9", 314.66, 29.06], ["M9", 319.66, 17.06], ["M9", 319.66, 23.06], ["M9", 319.66, 29.06],
               ["M9", 84.66, 67.06], ["M9", 84.66, 73.06], ["M9", 84.66, 79.06], ["M9", 89.66, 67.06],
               ["M9", 89.66, 73.06], ["M9", 89.66, 79.06], ["M9", 94.66, 67.06], ["M9", 94.66, 73.06],
               ["M9", 94.66, 79.06], ["M9", 184.66, 67.06], ["M9", 184.66, 73.06], ["M9", 184.66, 79.06],
               ["M9", 189.66, 67.06], ["M9", 189.66, 73.06], ["M9", 189.66, 79.06], ["M9", 194.66, 67.06],
               ["M9", 194.66, 73.06], ["M9", 194.66, 79.06], ["M9", 284.66, 67.06], ["M9", 284.66, 73.06],
               ["M9", 284.66, 79.06], ["M9", 289.66, 67.06], ["M9", 289.66, 73.06], ["M9", 289.66, 79.06],
               ["M9", 294.66, 67.06], ["M9", 294.66, 73.06], ["M9", 294.66, 79.06]]

# Release 1.1 is an ECO on the routed layout of release 1.0. Only new cells are
# placed, new flops hang on existing clock leaves, and the supply grid is untouched.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
# The patch removes the 1.0 APB read logic that the new read multiplexer replaces;
# the names are those that scripts/eco_patch.py lists as removed.
# except: written by scripts/eco_frozen_except.py from patch.json
except = ["u_core.u_bist.compare_group*", "u_core.u_bist.compare_element*",
          "u_core.u_bist.compare_ones*", "u_core.u_bist.check_element*",
          "u_core.u_bist.first_fail*", "u_config.u_bist_capture.first_fail*", "_33491_", "_33492_",
          "_33493_", "_33494_", "_33496_", "_33497_", "_33498_", "_33499_", "_33500_", "_33501_",
          "_33502_", "_33505_", "_33506_", "_33507_", "_33508_", "_33509_", "_33510_", "_33511_",
          "_33512_", "_33513_", "_33527_", "_33528_", "_33529_", "_33530_", "_33531_", "_33532_",
          "_33534_", "_33535_", "_33543_", "_33546_", "_33547_", "_33548_", "_33549_", "_33551_",
          "_33552_", "_33554_", "_33555_", "_33556_", "_33557_", "_33558_", "_33559_", "_33560_",
          "_33561_", "_33568_", "_33569_", "_33570_", "_33571_", "_33572_", "_33573_", "_33574_",
          "_33575_", "_33576_", "_33577_", "_33578_", "_33579_", "_33580_", "_33582_", "_33583_",
          "_33584_", "_33585_", "_33586_", "_33587_", "_33588_", "_33589_", "_33590_", "_33591_",
          "_33592_", "_33593_", "_33594_", "_33595_", "_33596_", "_33597_", "_33598_", "_33599_",
          "_33600_", "_33601_", "_33604_", "_33605_", "_33606_", "_33608_", "_33609_", "_33610_",
          "_33611_", "_33612_", "_33613_", "_33614_", "_33615_", "_33616_", "_33617_", "_33618_",
          "_33621_", "_33622_", "_33623_", "_33624_", "_33625_", "_33626_", "_33627_", "_33628_",
          "_33629_", "_33630_", "_33631_", "_33632_", "_33633_", "_33634_", "_33635_", "_33636_",
          "_33637_", "_33638_", "_33643_", "_33644_", "_33645_", "_33650_", "_33651_", "_33652_",
          "_33653_", "_33661_", "_33662_", "_33663_", "_33664_", "_33665_", "_33670_", "_33671_",
          "_33672_", "_33676_", "_33677_", "_33678_", "_33679_", "_33683_", "_33684_", "_33685_",
          "_33686_", "_33690_", "_33691_", "_33692_", "_33693_", "load_slew9948", "load_slew9950",
          "load_slew9951", "rebuffer2196", "rebuffer2197", "rebuffer2198", "rebuffer2199",
          "rebuffer2200", "rebuffer2206", "rebuffer2207", "rebuffer2208", "rebuffer2209",
          "rebuffer2223", "rebuffer2224", "rebuffer2225", "rebuffer3257", "rebuffer3258",
          "rebuffer3297"]
# end of except
reason = "the new flops of the first-failure record join the clock tree on existing leaves, and the APB read logic that the patch replaces is removed"

# These goals were written for the first version of the record before its first run,
# from its plan of 551 flops, about 2,100 gates and up to 200 repair buffers, and are
# kept unchanged for the second version.
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5000

# outline at RTL freeze
[[goal]]
figure = "die_width_um"
min = 372.81
max = 372.82

[[goal]]
figure = "die_height_um"
min = 96.38
max = 96.40

[[goal]]
figure = "core_width_um"
min = 368.49
max = 368.50

[[goal]]
figure = "core_height_um"
min = 92.06
max = 92.08
