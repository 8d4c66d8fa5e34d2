# Melun-DCU

Melun-DCU is the 32 KB level-one data cache of one core of a capability-tagged multithreaded server processor. It is four-way set associative with 64-byte lines, virtually indexed and virtually tagged with an 8-bit address-space ID, write-back, and checks every access against the bounds and permissions of its capability in line with the tag lookup. Capability tag bits travel with their words through the arrays, the fills and the writebacks. The block is implemented flat in ASAP7 at 850 MHz with twelve SRAM macros.

![routed layout](doc/layout.png)

The picture shows the routed layout with fill (run `third-route`), north up: the eight data macros upright on the south edge, each way's pair facing its channel with the half-select cells fenced down the middle (lighter strips), the four tag macros stacked at the east end of the centre, and the control logic in the centre. It is made by `make layout-image IMAGE_DEF=build/flow/final.def IMAGE_WIDTH=1600` and reduced to 1000 pixels.

The RTL is frozen (see the floorplan section of the specification), and the layout of commit 13b1c7d passed the full sign-off run: `signoff run signoff/dcu.toml` gave SIGNOFF PASS with 28 checks passing, and the project's own checks passed on the same layout. The figures below come from that run (`third-route` in `runs/runs.rst`, recorded in `runs/third_route.rst`). `make signoff` on a clean clone of commit 710b4c5 rebuilt the identical DEF, gave SIGNOFF PASS again with 29 checks (the record check against `runs/signoff.csv` among them) and passed every own check, in 35 minutes. Figures resting on the macros' typical-only timing and power are estimates.

| target | requirement | measured | state |
|---|---|---|---|
| setup at SS, clk 850 MHz | slack >= 0 in func, bist, shift | +39.9 ps (func, bist), estimate: the worst path starts at a tag macro | met |
| hold at SS and FF | slack >= 0 in every mode | +26.2 ps SS, +9.1 ps FF (func), +7.6 ps FF (shift) | met |
| port budgets | core in 645 ps, out 590 ps, L2 470 ps, APB 4 ns | held by sign-off's sdc, slack and clocks checks | met |
| clock skew on clk | at most 80 ps | 28.0 ps SS, 26.2 ps FF over 7,055 flops (own check); 26.4 ps by sign-off | met |
| static IR drop | 3% per rail at 1.25 times virus power (2.4% at the virus) | 1.42% VDD, 1.72% VSS at the virus power, estimate | met |
| IR drop at clock buffers and gates | 2% at 1.25 times virus power | 1.58% (own check on sign-off's per-pin voltages), estimate | met |
| SLVT share | at most 32% of instances | 1.3% | met |
| utilization | 54% at RTL freeze | 54.26% placed (55.54% routed) on a 368.496 x 92.070 um core, die 372.816 x 96.390 um | met |
| scan | 8 chains within 5% | 928 to 929 flops, 3 lockup latches; shift simulation passes all 8 chains on the final netlist | met |
| load hits | 1000 per 1000 cycles | 1000 | met |
| store hits | 500 per 1000 cycles | 500 | met |
| load hit latency | at most 5 cycles | 4 | met |
| hit under miss, 4 entries | reported | 836 load hits per 1000 cycles | measured |
| memory BIST on the final netlist | passes in simulation | passes (sign-off gatesim, 24 of 24 runs) | met |
| routing, DRC and LVS | no violation | 0 router violations; the kit's DRC deck, run by sign-off on 76 of the die's 380 windows, finds no class of marker beyond a stock block's; every pin and port on its net in the GDS (the kit has no LVS deck, so sign-off traces metal and vias to the cells' pins) | met |
| equivalence | final netlist equal to the RTL | final netlist proved equal to the synthesized one; against the RTL, 7,227 of 7,427 register next states and 1,380 of 1,408 macro inputs proved, the rest without a difference in 64 random runs of 20,000 cycles; the placed netlist proved equal to the RTL by the equivalence checker | met |
| size | about 48,000 cells | 32,076 at synthesis, 40,439 placed and routed | below the estimate, see `runs/miss_entries.rst` |
| mutants | 85% of 30, 70% of 20 | 93.3%, 90.0% | met |
| coverage | 90% of lines and branches | 98.8% of lines, 98.3% of branches | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | met |

The static drop is computed at 69.8 mW, of which the macros take 59.7 mW, because sign-off adds the specification's 3.2 mW and 1.2 mW per macro to the power in the macros' Liberty files. With the specification's figures alone the drop would be lower. The kit has no antenna rules, so no antenna check applies.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top module `dcu` |
| `models/` | behavioural models of the two SRAM macros and the clock-gate cell, for simulation |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/` | bench and unit test runners, unit testbenches, test inputs in `tests/cases/` |
| `model/` | Murphi models of the L2 messages and of the pipeline (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) |
| `flow/` | layout scripts by stage, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration and the specification's limits (a pending list joins it while a check misses) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs the machine's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`), OpenROAD, Verilator, Yosys, Python 3 and the sign-off command `signoff`, which is the project's sign-off. The protocol models need Debian's `rumur`.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs the unit tests, every bench run, the bench at 2 and 6 miss entries, the four-state check that no control output is unknown after reset, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the equivalence check of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the floorplan check, the scan shift simulation of the placed netlist, and the bad cases of the project's own checks.

`make signoff` rebuilds everything from a clean checkout: synthesis, the layout to GDS (`make gds`, about 6 minutes on 8 threads), the hand-off views in `build/flow/views/` (`make views`: GDS, abstract LEF, netlist, SPEF, functional SDC and a Liberty model for each corner), then the full sign-off run (about 35 minutes on 8 jobs) and the project's own checks on the final layout. `make model` runs the protocol models. Build outputs go to `build/`.
