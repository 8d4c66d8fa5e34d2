# Melun-DCU

Melun-DCU is the 32 KB level-one data cache of one core of a capability-tagged multithreaded server processor. It is four-way set associative with 64-byte lines, virtually indexed and virtually tagged with an 8-bit address-space ID, write-back, and checks every access against the bounds and permissions of its capability in line with the tag lookup. Capability tag bits travel with their words through the arrays, the fills and the writebacks. The block is implemented flat in ASAP7 at 850 MHz with twelve SRAM macros.

![placed layout](doc/layout.png)

The picture shows the placed trial netlist (run `fence-6`), north up: data macros upright on the south edge with each way's half-select cells fenced in its channel (dark strips), the tag column in the centre, standard cells grey. It is made by `make layout-image IMAGE_WIDTH=1600` and reduced to 1000 pixels.

The design is at its trial netlist: the whole RTL at full size, placed at 850 MHz with scan, not yet routed and not signed off. The figures below come from commit 01a252d (run `fence-6` in `runs/runs.rst` for the layout, the bench in the four-state simulator and the sign-off function checks). Figures resting on the macros' typical-only timing are estimates.

| target | requirement | measured | state |
|---|---|---|---|
| setup at SS, clk 850 MHz | slack >= 0 | +65.6 ps at placement with ideal clocks, +42.1 ps at global route | open until routed and signed off |
| hold at SS and FF | slack >= 0 | +25.9 ps SS, +8.5 ps FF at global route | open until routed and signed off |
| load hits | 1000 per 1000 cycles | 1000 | met in the bench |
| store hits | 500 per 1000 cycles | 500 | met in the bench |
| load hit latency | at most 5 cycles | 4 | met in the bench |
| hit under miss, 4 entries | reported | 837 load hits per 1000 cycles | measured |
| port budgets | core in 645 ps, out 590 ps, L2 470 ps, APB 4 ns | constrained, checked by the early sign-off run only | open until the clock tree |
| clock skew on clk | at most 80 ps | 32.2 ps SS, 26.0 ps FF over the flops at global route, by the flow's own report | open until measured on the routed design |
| SLVT share | at most 32% of instances | 1.7% at placement | met at placement |
| utilization | 54% | 54.09% on a 368.5 x 92.1 um core | met at placement |
| scan | 8 chains within 5% | 928 to 929 flops, two lockup latches | met at placement |
| global routing | no overflow | 62 overflowing edges, mostly M6 over the tag column | open |
| static IR drop | 3% at 1.25 times virus power | not run | open |
| size | about 48,000 cells | 32,088 at synthesis, 40,706 placed | below the estimate, see `runs/miss_entries.rst` |
| equivalence | placed netlist equal to the RTL | proved | met |
| gate-level bench | every run, BIST included, on the netlists | 24 of 24 on the synthesized and placed netlists | met at placement, open on the final netlist |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | met |
| coverage | 90% of lines and branches | 98.8% of lines, 98.3% of branches | met |
| sign-off | SIGNOFF PASS | not run in full | open |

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
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs the machine's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`), OpenROAD, Verilator, Yosys, Python 3 and the sign-off command `signoff`, which is the project's sign-off. The protocol models need Debian's `rumur`.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs the unit tests, every bench run, the bench at 2 and 6 miss entries, the four-state check that no control output is unknown after reset, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the equivalence check of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the floorplan check. `make model` runs the protocol models and `make signoff` the full sign-off. Build outputs go to `build/`.
