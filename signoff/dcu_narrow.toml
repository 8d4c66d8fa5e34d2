include = "signoff/dcu_narrow.limits.toml"
name = "dcu_narrow"
design = "design.json"

# release 1.0's netlist, laid out in the derivative's outline
[files]
synth = "build/flow/synth.v"
def = "build/narrow/final.def"
gds = "build/narrow/final.gds"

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
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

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

# Bumps keep the package's 50 um pitch in three staggered rows at y = 16.96, 66.96
# and 116.96 um, VDD and VSS alternating along each. A bump's pad feeds the straps of
# its net within 7 um of its centre, each given as three points 6 um apart. Written
# by scripts/bump_sources.py (make GRADE=narrow bump-sources).
sources.VDD = [["M9", 57.16, 10.96], ["M9", 57.16, 16.96], ["M9", 57.16, 22.96], ["M9", 62.16, 10.96],
               ["M9", 62.16, 16.96], ["M9", 62.16, 22.96], ["M9", 157.16, 10.96], ["M9", 157.16, 16.96],
               ["M9", 157.16, 22.96], ["M9", 162.16, 10.96], ["M9", 162.16, 16.96], ["M9", 162.16, 22.96],
               ["M9", 257.16, 10.96], ["M9", 257.16, 16.96], ["M9", 257.16, 22.96], ["M9", 262.16, 10.96],
               ["M9", 262.16, 16.96], ["M9", 262.16, 22.96], ["M9", 32.16, 60.96], ["M9", 32.16, 66.96],
               ["M9", 32.16, 72.96], ["M9", 37.16, 60.96], ["M9", 37.16, 66.96], ["M9", 37.16, 72.96],
               ["M9", 132.16, 60.96], ["M9", 132.16, 66.96], ["M9", 132.16, 72.96], ["M9", 137.16, 60.96],
               ["M9", 137.16, 66.96], ["M9", 137.16, 72.96], ["M9", 232.16, 60.96], ["M9", 232.16, 66.96],
               ["M9", 232.16, 72.96], ["M9", 237.16, 60.96], ["M9", 237.16, 66.96], ["M9", 237.16, 72.96],
               ["M9", 57.16, 110.96], ["M9", 57.16, 116.96], ["M9", 57.16, 122.96], ["M9", 62.16, 110.96],
               ["M9", 62.16, 116.96], ["M9", 62.16, 122.96], ["M9", 157.16, 110.96], ["M9", 157.16, 116.96],
               ["M9", 157.16, 122.96], ["M9", 162.16, 110.96], ["M9", 162.16, 116.96], ["M9", 162.16, 122.96],
               ["M9", 257.16, 110.96], ["M9", 257.16, 116.96], ["M9", 257.16, 122.96], ["M9", 262.16, 110.96],
               ["M9", 262.16, 116.96], ["M9", 262.16, 122.96]]
sources.VSS = [["M9", 4.66, 10.96], ["M9", 4.66, 16.96], ["M9", 4.66, 22.96], ["M9", 9.66, 10.96],
               ["M9", 9.66, 16.96], ["M9", 9.66, 22.96], ["M9", 14.66, 10.96], ["M9", 14.66, 16.96],
               ["M9", 14.66, 22.96], ["M9", 104.66, 10.96], ["M9", 104.66, 16.96], ["M9", 104.66, 22.96],
               ["M9", 109.66, 10.96], ["M9", 109.66, 16.96], ["M9", 109.66, 22.96], ["M9", 114.66, 10.96],
               ["M9", 114.66, 16.96], ["M9", 114.66, 22.96], ["M9", 204.66, 10.96], ["M9", 204.66, 16.96],
               ["M9", 204.66, 22.96], ["M9", 209.66, 10.96], ["M9", 209.66, 16.96], ["M9", 209.66, 22.96],
               ["M9", 214.66, 10.96], ["M9", 214.66, 16.96], ["M9", 214.66, 22.96], ["M9", 79.66, 60.96],
               ["M9", 79.66, 66.96], ["M9", 79.66, 72.96], ["M9", 84.66, 60.96], ["M9", 84.66, 66.96],
               ["M9", 84.66, 72.96], ["M9", 89.66, 60.96], ["M9", 89.66, 66.96], ["M9", 89.66, 72.96],
               ["M9", 179.66, 60.96], ["M9", 179.66, 66.96], ["M9", 179.66, 72.96], ["M9", 184.66, 60.96],
               ["M9", 184.66, 66.96], ["M9", 184.66, 72.96], ["M9", 189.66, 60.96], ["M9", 189.66, 66.96],
               ["M9", 189.66, 72.96], ["M9", 4.66, 110.96], ["M9", 4.66, 116.96], ["M9", 4.66, 122.96],
               ["M9", 9.66, 110.96], ["M9", 9.66, 116.96], ["M9", 9.66, 122.96], ["M9", 14.66, 110.96],
               ["M9", 14.66, 116.96], ["M9", 14.66, 122.96], ["M9", 104.66, 110.96], ["M9", 104.66, 116.96],
               ["M9", 104.66, 122.96], ["M9", 109.66, 110.96], ["M9", 109.66, 116.96], ["M9", 109.66, 122.96],
               ["M9", 114.66, 110.96], ["M9", 114.66, 116.96], ["M9", 114.66, 122.96], ["M9", 204.66, 110.96],
               ["M9", 204.66, 116.96], ["M9", 204.66, 122.96], ["M9", 209.66, 110.96], ["M9", 209.66, 116.96],
               ["M9", 209.66, 122.96], ["M9", 214.66, 110.96], ["M9", 214.66, 116.96], ["M9", 214.66, 122.96]]

# the derivative's core
[[goal]]
figure = "core_width_um"
min = 264.00
max = 264.01

[[goal]]
figure = "core_height_um"
min = 129.59
max = 129.61

# Each pin keeps its edge and its order along the edge from release 1.0, at the
# derivative's own offsets.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pin_order"]
