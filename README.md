# Melun-DCU

Melun-DCU is the 32 KB level-one data cache of one core of a capability-tagged multithreaded server processor. It is four-way set associative with 64-byte lines, virtually indexed and virtually tagged with an 8-bit address-space ID, write-back, and checks every access against the bounds and permissions of its capability in line with the tag lookup. Capability tag bits travel with their words through the arrays, the fills and the writebacks. The block is implemented flat in ASAP7 at 850 MHz with twelve SRAM macros, and the chip places it 32 times.

![final layout without fill](doc/layout.png)

The final layout without fill cells, north up (`make layout-picture`): the eight data macros (magenta) upright on the south edge, each way's pair facing its channel with the half-select cells fenced down the middle (red), the four tag macros (teal) stacked at the east end of the centre, the standard cells in grey, and the clock trunk and macro clock nets in yellow.

## State

The current release is 1.5, the repaired base, signed off at e113d4d (see Release 1.5 below). The figures below are those of release 1.0 and come from run `closure-route`, the layout of commit d6d8016, and its full sign-off run `signoff run signoff/dcu.toml --record`, which gave SIGNOFF PASS. The project's own checks on the final layout passed, but for the clock-cell drop, which passed on one rail and fails for both rails since release 1.5 (see below): skew, SLVT share, chains, the scan shift simulation, reset-X, the floorplan and layer check on the routed DEF, the equivalence proof of the routed netlist against the RTL, the BIST run on the routed netlist and the read-back of the hand-off views. Figures resting on the macros' typical-only timing and power are estimates. The record of the run is `runs/closure_route.rst`, and `runs/runs.rst` lists every run.

| target | requirement | measured | state |
|---|---|---|---|
| setup at SS, clk 850 MHz | slack >= 0 in func, bist, shift | +38.1 ps (func, bist), estimate: the worst path starts at a tag macro | met |
| hold at SS and FF | slack >= 0 in every mode | +44.6 ps SS, +16.8 ps FF (func and bist); +39.2 ps SS, +16.8 ps FF (shift) | met |
| port budgets | core in 645 ps, out 590 ps, L2 470 ps, APB 4 ns | held by sign-off's sdc, slack and clocks checks | met |
| clock skew on clk | at most 80 ps | 38.9 ps SS, 35.2 ps FF over 7,055 flops and 12 macros (own check); 26.4 ps by sign-off | met |
| static IR drop | 3% per rail at 1.25 times virus power (2.4% at the virus) | 1.42% VDD, 1.72% VSS at the virus power, an upper bound and an estimate (see below) | met |
| IR drop at clock buffers and gates | 2% at 1.25 times virus power, VDD drop plus VSS rise | 2.10% at `clkbuf_macro7193` (own check on sign-off's per-pin voltages, run clock-sum; 1.58% on one rail), estimate | not met, on the pending list; the repaired base of release 1.5 meets it |
| SLVT share | at most 32% of instances | 1.4% of 39,041 standard cells | met |
| utilization | 54% at RTL freeze | 54.26% placed (55.22% routed) on a 368.496 x 92.070 um core, die 372.816 x 96.390 um (35,935.7 um2, the locked goal is at most 35,936) | met |
| scan | 8 chains within 5% | 928 to 929 flops, 3 lockup latches, reordered along the clock leaves; shift simulation passes all 8 chains on the final netlist | met |
| load hits | 1000 per 1000 cycles | 1000 | met |
| store hits | 500 per 1000 cycles | 500 | met |
| load hit latency | at most 5 cycles | 4 | met |
| hit under miss, 4 entries | reported | 836 load hits per 1000 cycles | measured |
| memory BIST on the final netlist | passes in simulation | passes: `make bist-final`, and sign-off's gatesim (24 of 24 runs) | met |
| routing, DRC and LVS | no violation | 0 router violations; the kit's DRC deck, run by sign-off on 76 of the die's 380 windows, finds no class of marker beyond a stock block's; every pin and port on its net in the GDS (the kit has no LVS deck, so sign-off traces metal and vias to the cells' pins) | met |
| global route | no overflow before detailed routing | 9 gcell edges one track over at the pin edges of macro 3 and tag way 0 | open, on the pending list |
| equivalence | final netlist equal to the RTL | routed netlist proved equal to the RTL by the equivalence checker with `scan_en` at 0 (fill and tap cells alone left out); sign-off proves it equal to the synthesized netlist | met |
| size | about 48,000 cells | 32,076 at synthesis, 39,041 placed and routed | below the estimate, see `runs/miss_entries.rst` |
| mutants | 85% of 30, 70% of 20 | 100%, 100% | met |
| coverage | 90% of lines and branches | 99.0% of lines, 98.6% of branches | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | met |

The static drop is computed at 69.8 mW, of which the macros take 59.7 mW, because sign-off adds the specification's 3.2 mW and 1.2 mW per macro to the 29.4 mW already in the macros' Liberty files, against the 30.4 mW that the specification counts for them. The drop figures are therefore upper bounds. The kit has no antenna rules, so no antenna check applies.

### Closed and open

Closed since the first full pass: the hold margin at FF (the chains reordered along the clock leaves, 20 ps kept in hand, and the crossings repaired as shift times them), the outline in the locked limits, the equivalence of the routed netlist against the RTL, the floorplan check on the routed DEF, the fault log and the other clk-reset outcomes, BIST failures planted in the macro models, the two mutants that had survived, and a directed bench sequence for each of the protocol models' fourteen cases. Open: global routing still ends with 9 overflowing gcell edges, which detailed routing routes with no violation. Eight trials did not remove them (`runs/route_overflow.rst`), and the item stands in `signoff/pending`. Open since release 1.5: the drop at clock cells, judged as the VDD drop plus the VSS rise as the requirement means it, is 2.10% at 1.25 times on this layout, and 2.05% to 2.84% on the other released layouts (run clock-sum in `runs/repair.rst`). Each is listed in `signoff/pending`. The released layouts keep their grids so that they rebuild byte for byte, and only the repaired base meets the limit.

## Release 1.0

Release 1.0 is commit ba44c7e, whose layout is that of run `closure-route`. From a clean clone of that commit, `make signoff` gave SIGNOFF PASS with 29 checks (the record check among them) and every own check passed, in 57 minutes, and `signoff run signoff/dcu.toml --release` gave SIGNOFF PASS with 29 checks, in 44 minutes beside it. CI passed on a clean clone of the same commit. The release is signed off. The one item on `signoff/pending` is the project's own: global routing ends with 9 gcell edges one track over, which detailed routing routes with no violation. The record with commands, run times and what was not run is `runs/release.rst`.

## Release 1.1

Release 1.1 adds the BIST first-failure record (`BIST_FIRST_FAIL` at 0x058, with the failing macro, bit, March C- element and expected value, and `ID` 0x44435532) as a functional ECO on the routed database of release 1.0. The RTL and scripts of 1.0 are unchanged; the RTL and bench changes are patches in `eco/`, applied to a copy by `make eco-source`, and `make eco` runs the ECO stage (`flow/eco.tcl`) on the rebuilt 1.0 database, whose DEF must match `eco/start.sha1`. Its sign-off configuration is `signoff/dcu_eco.toml`, with the same limits, a `[frozen]` table and its own goals. The stage is outside `make signoff`, `make rebuilt` and CI; its scripts, patches, sign-off configuration and records stay in the tree. At commit e113d4d, the last at which `make signoff` ran it, the ECO layout rebuilt to `eco/final.sha1` and `signoff/dcu_eco.toml` gave SIGNOFF OPEN on its two listed goals (Release 1.5 in `runs/release.rst`). The runs that led to the final ECO layout are recorded in `runs/eco_bist_first_fail.rst`.

![ECO layout of release 1.1](doc/layout_eco.png)

The routed layout of release 1.1 (`make eco-picture`): the layout of 1.0 with the gates that the patch added in green and its registers in yellow; most sit between data macro 3 and the tag column, near the compare logic that they tap.

**Release 1.1 is not signed off.** Its ECO layout is run eco-final-2, built by `make eco` at commit 5e2f7a0. Later commits add an optional route with held wiring (off) and a netlist proof, and `make eco` at cbbe258 rebuilds the same DEF and netlist. Sign-off of that layout passes every check but one: the ECO's goals stay open, with 3,135 cells added against the plan's 3,000 and 6,370 nets rerouted against 5,000. Both stand on `signoff/pending` with their causes. `signoff run signoff/dcu_eco.toml --release` on the working tree at fc6fb43 gave SIGNOFF FAIL with 29 checks passed and goals failed, as the release bars allow nothing open. The record check was among the 29 that passed.

- Equivalence: sign-off's equiv and rtl checks pass (the `--release` run). The project's own proof of the routed ECO netlist against the patched RTL ends inconclusive, also with both resets named, and stays on the pending list as a listed miss. A chain stands in: the copy's synthesized netlist is proved equal to the patched RTL, and `make equiv-eco-netlists` proves the routed netlist equal to that synthesized netlist with Yosys and ABC (registers cut by name, both clocks tied high, so register clocks are compared only by sign-off).
- Clean clone: `make signoff` on a clean clone of cbbe258 took 1 h 45 min. It rebuilt both layouts byte for byte. `signoff/dcu.toml` gave SIGNOFF PASS, and `signoff/dcu_eco.toml` gave SIGNOFF OPEN with 29 checks passed and the goals open. Every own check passed except the ECO's own equivalence proof against the RTL; the chained proof passed. The record is `runs/release.rst`.
- Nets rerouted: holding every other net as special wiring (run eco-hold) closed the route only after 1,417 neighbours were freed, and gave 5,723 nets rerouted with setup at SS 9.2 ps short, so it is not used. The ECO record gives the attempts on both goals.
- Estimates: figures that rest on the macros' typical-only views are estimates.
- Second version: the first ECO layout (run eco-final) had failed equiv, rtl and clocks. The second version proves each net that the patch derivation reuses, encodes the record in groups of 32 before the register (135 new flops in place of 551), and keeps new cells out of the two tightest route areas.
- The record: trials and figures of both versions are in `runs/eco_bist_first_fail.rst`.

| target | 1.0 (closure-route) | 1.1 (eco-final-2) |
|---|---|---|
| setup at SS (func, bist) | +38.1 ps | +27.6 ps, estimate |
| hold at FF (every mode) | +16.8 ps | +16.9 ps |
| hold at SS (func, bist; shift) | +44.6 ps; +39.2 ps | +46.1 ps; +39.8 ps |
| clock skew on clk (own check) | 38.9 ps SS, 35.2 ps FF over 7,055 flops and 12 macros | 40.3 ps SS, 35.9 ps FF over 7,174 flops and 12 macros |
| clock slew at TT (sign-off, at most 60 ps) | 30.4 ps | 45.2 ps |
| static IR drop (limit 2.4% at the virus) | 1.42% VDD, 1.72% VSS | 1.44% VDD, 1.74% VSS, upper bound and estimate |
| IR drop at clock cells (limit 2% at 1.25 times, both rails) | 2.10%, over (1.58% one rail) | 2.31%, over (1.59% one rail), estimate |
| power at the virus | 69.8 mW (59.7 mW macros, counted twice) | 71.4 mW (59.8 mW macros, counted twice) |
| SLVT share (limit 32%) | 1.4% of 39,041 | 2.9% of 42,023 |
| utilization | 54.26% placed, 55.22% routed | 56.21% routed, after RTL freeze |
| scan chains (within 5%) | 928 to 929 flops | 940 to 946 flops, shift simulation passes all 8 |
| cells | 32,076 synthesized, 39,041 placed | 33,818 synthesized, 42,023 placed; 3,135 added (goal 3,000, open), 153 removed, 0 moved |
| nets rerouted | n/a | 6,370 (goal 5,000, open; 5,723 with held wiring, run eco-hold, which missed setup) |
| BIST on the routed netlist | passes | passes with a data and a tag cell planted, record 0xa9ad read as expected |
| equivalence | EQUIVALENT | sign-off's equiv and rtl pass; own proof against the RTL inconclusive; routed against synthesized netlist equal |
| mutants, coverage | 100%, 100%; 99.0% lines, 98.6% branches | 100%, 100%; 99.1% lines, 98.7% branches (patched RTL) |
| bench throughput and latency | 1000, 500, 4 cycles | unchanged |
| sign-off | SIGNOFF PASS, released at ba44c7e | goals open; `--release` FAIL on goals; not released |

## Release 1.2: the 1 GHz grade

Release 1.2 is the RTL of 1.0 laid out again for clk at 1,000 ps (`make GRADE=fast`, built in `build/fast`), signed off under `signoff/dcu_fast.toml`. It keeps the outline, the pins and their order, the macro places and the M8 and M9 straps of 1.0, which its configuration freezes against 1.0's final DEF, so a chip built at that grade takes it in place of 1.0. The constraints in `constraints/fast` set the period and source those of 1.0, and 1.0 still rebuilds to `eco/start.sha1`. The plan, the runs and the result are in the specification (1 GHz grade) and `runs/grade.rst`.

![layout of the 1 GHz grade](doc/layout_fast.png)

The grade's layout (`make GRADE=fast layout-picture`), colours as above.

The figures of the grade come from run grade-final, the layout of commit afd68fb, and its full sign-off `signoff run signoff/dcu_fast.toml --record`, which gave SIGNOFF PASS with 29 checks in the working tree at that commit. The own checks on that layout passed, the clock-cell drop on one rail (it fails for both rails, see the table): skew, SLVT share, chains, clock-cell drop, the scan shift simulation of all eight chains, the floorplan and layer check on the routed DEF, the equivalence proof of the routed netlist against the RTL, the BIST run and the runs from random starts on the routed netlist, and the views read back at a top, each with its bad case.

| target | 1.0 (closure-route) | 1 GHz grade (grade-final) |
|---|---|---|
| clk | 1.176 ns | 1.000 ns |
| setup at SS (every mode) | +38.1 ps | +16.5 ps, estimate (core_resp_ready to the output register) |
| hold at FF (every mode) | +16.8 ps | +21.9 ps |
| port budgets | met | met, same budgets in ps |
| clock skew on clk (own check, 80 ps) | 38.9 ps SS, 35.2 ps FF | 28.5 ps SS, 27.8 ps FF over 7,055 flops and 12 macros |
| clock slew at TT (60 ps) | 30.4 ps | 33.1 ps |
| static IR drop (2.4% at the virus) | 1.42% VDD, 1.72% VSS | 1.66% VDD, 2.01% VSS at 81.9 mW, estimate |
| IR drop at clock cells (2% at 1.25 times, both rails) | 2.10%, over | 2.84%, over (1.68% one rail, M5 straps every 2.7 um), estimate |
| SLVT share (32%) | 1.4% of 39,041 | 9.1% of 41,406 |
| scan chains (within 5%) | 928 to 929 flops | 928 to 929 flops, shift simulation passes all 8 |
| cells | 32,076 synthesized | 31,892 synthesized |
| mutants, coverage | 100%, 100%; 99.0%, 98.6% | 100%, 100%; 99.0% lines, 98.6% branches |
| equivalence | EQUIVALENT | EQUIVALENT (routed netlist against the RTL), sign-off's equiv and rtl pass |
| BIST on the routed netlist | passes | passes |
| global route | 9 edges one track over | 3 edges one track over, routed with no violation |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) |

**Release 1.2 status.** `signoff run signoff/dcu_fast.toml --release` gave SIGNOFF PASS with 30 checks at commit 9887e94. In `make signoff` on a clean clone of 9887e94, 1.0 and its ECO rebuilt to their checksums, `dcu.toml` gave SIGNOFF PASS and `dcu_eco.toml` SIGNOFF OPEN on its two listed goals. The grade's run stopped on a design file that make had not yet written for it. After the fix (87a45f1) the grade's sign-off in the same clone gave SIGNOFF PASS with 30 checks. A second clean clone of 87a45f1 was stopped after 1.0's PASS for lack of time. The uninterrupted clean-clone `make signoff` of release 1.3 (f7731fe) rebuilt the grade to `flow/fast.sha1` and gave SIGNOFF PASS for it with 30 checks. Every own check passed on all three layouts except the ECO's own equivalence proof against the RTL, which stays a listed miss of release 1.1 (INCONCLUSIVE, on `signoff/pending`). The record is `runs/release.rst`.

## Release 1.3: the narrow derivative

Release 1.3 is the synthesized netlist of 1.0 laid out again in the 2:1 outline of a second chip, 268.326 x 133.920 um (`make GRADE=narrow`, built in `build/narrow`), signed off under `signoff/dcu_narrow.toml`. It keeps the RTL, the netlist, the sign-off constraints, the clocks, the modes, the port budgets, the scan plan and every limit of 1.0. The eight data macros stand in one row on the south edge, the tag macros as two facing pairs over the L2 corridor between ways 1 and 3, and every pin keeps its edge and its order from 1.0 at new offsets, which sign-off holds against 1.0's final DEF. The plan, its review and the result are in the specification (Narrow derivative), `doc/design_review.rst` and `runs/narrow.rst`, and the chip's side in the integration notes.

![layout of the narrow derivative](doc/layout_narrow.png)

The derivative's layout (`make GRADE=narrow layout-picture`), colours as above.

The figures come from run narrow-final, the layout of commit f956946, and its full sign-off `signoff run signoff/dcu_narrow.toml --record` at commit 29336b8, which gave SIGNOFF PASS with 29 checks. The own checks on that layout passed, the clock-cell drop on one rail (it fails for both rails, see the table): skew, SLVT share, chains, clock-cell drop, the scan shift simulation of all eight chains, reset-X, the floorplan and layer check on the routed DEF with the derivative's pin sides and tag pairs, the equivalence proof of the routed netlist against the RTL, the BIST run and the runs from random starts on the routed netlist, and the views read back at a top, each with its bad case.

| target | 1.0 (closure-route) | narrow derivative (narrow-final) |
|---|---|---|
| outline | 372.816 x 96.390 um, 4:1 | 268.326 x 133.920 um (35,934.2 um2), 2:1 |
| setup at SS (every mode) | +38.1 ps | +34.2 ps, estimate (tag way 0 read into M) |
| hold at FF (every mode) | +16.8 ps | +21.3 ps |
| clock skew on clk (own check, 80 ps) | 38.9 ps SS, 35.2 ps FF | 33.0 ps SS, 28.4 ps FF over 7,055 flops and 12 macros |
| clock slew at TT (60 ps) | 30.4 ps | 28.2 ps |
| static IR drop (2.4% at the virus) | 1.42% VDD, 1.72% VSS | 1.26% VDD, 1.26% VSS at 69.64 mW, estimate |
| IR drop at clock cells (2% at 1.25 times, both rails) | 2.10%, over | 2.05%, over (1.18% one rail), estimate |
| SLVT share (32%) | 1.4% of 39,041 | 0.6% of 41,970 |
| utilization (54%) | 54.26% placed, 55.22% routed | 53.87% placed, 55.44% routed |
| scan chains (within 5%) | 928 to 929 flops | 918 to 939 flops, shift simulation passes all 8 |
| pins | 907, order by the pin placer | 907, 1.0's order on every edge (frozen check) |
| equivalence | EQUIVALENT | EQUIVALENT (routed netlist against the RTL), sign-off's equiv and rtl pass |
| BIST on the routed netlist | passes | passes |
| global route | 9 edges one track over | 20 edges one track over (best 16), routed with no violation, open on the pending list |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) |

**Release 1.3 status: signed off.** `make signoff` on a clean clone of f7731fe took 74 minutes: 1.0, the 1.1 ECO and the grade rebuilt to their checksums, `dcu.toml` gave SIGNOFF PASS (29 checks), `dcu_eco.toml` SIGNOFF OPEN on its two listed goals, `dcu_fast.toml` and `dcu_narrow.toml` SIGNOFF PASS (30 checks each), and every own check of the four layouts passed but the ECO's own equivalence proof, the listed miss of release 1.1. `signoff run signoff/dcu_narrow.toml --release` in the same clone gave SIGNOFF PASS with 30 checks. The derivative's global route overflow (20 edges, best 16) is the project's own item on `signoff/pending`. The record is `runs/release.rst`.

## Release 1.4: the spare-cell base

Release 1.4 is the function of release 1.1 (1.0's RTL with the BIST first-failure record) synthesized and laid out afresh in 1.0's outline, on 1.0's pins and macro places, with 91 groups of spare cells placed and fixed before the logic, so that a later functional fix can be made in the metal layers alone (`make GRADE=spare`, built in `build/spare`). It is signed off under `signoff/dcu_spare.toml`, which freezes ports, pins, pin order, outline and the M8, V8 and M9 layers against 1.0's final DEF, and replaces the ECO layout of 1.1 as the layout a chip takes for that function. 1.0, the grade and the derivative still rebuild byte for byte (`make rebuilt`, which checks `flow/narrow.sha1` too). The plan, its review and the result are in the specification (Spare-cell base), `doc/design_review.rst` (SB-1 to SB-5, SC-1 to SC-7) and `runs/spare.rst`, and the chip's side in the integration notes.

![layout of the spare-cell base](doc/layout_spare.png)

The base's layout (`make GRADE=spare layout-picture`), colours as above, with the spare groups marked in red.

The figures come from run spare-final, the layout of commit 63700ff (DEF sha1 5777188b), and its full sign-off `signoff run signoff/dcu_spare.toml --record`, which gave SIGNOFF PASS with 29 checks. The own checks on that layout passed (`make GRADE=spare spare-final-checks`, own checks included, the clock-cell drop then on one rail; for both rails it fails, see the table), the spare check and its five bad copies among them.

| target | 1.1 (ECO on 1.0, eco-final-2) | spare-cell base (spare-final) |
|---|---|---|
| outline, pins, macros, M8 and M9 | 1.0's | 1.0's, frozen by sign-off |
| setup at SS (every mode) | met | +38.9 ps, estimate |
| hold at FF (every mode) | met | +20.6 ps (repaired to 30 ps in the flow) |
| clock skew on clk (own check, 80 ps) | met | 33.2 ps SS, 36.2 ps FF over 7,356 flops (182 spare) and 12 macros |
| clock slew at TT (60 ps) | met | 31.6 ps |
| static IR drop (2.4% at the virus) | 1.44% VDD, 1.74% VSS | 1.42% VDD, 1.71% VSS at 70.68 mW, estimate |
| IR drop at clock cells (2% at 1.25 times, both rails) | 2.31%, over | 2.23%, over (1.36% one rail), estimate |
| SLVT share (32%) | met | 1.1% of 47,623 cells |
| utilization (reported) | 56.21% routed | 55.48% placed, 57.63% routed |
| scan chains (within 5%) | 940 to 946 flops | 968 flops each, 3 lockup latches |
| spare cells | none | 91 groups, 1,183 cells, reach 19.68 um (limit 20 um; 38 and 24 um inside the two keep-outs) |
| equivalence of the routed netlist | INCONCLUSIVE (listed miss) | EQUIVALENT against the patched RTL |
| global route | 9 edges over (1.0's) | 9 edges one track over (best 6), routed with no violation, open on the pending list |
| sign-off | SIGNOFF OPEN (cells added, nets rerouted) | SIGNOFF PASS (29 checks) |

**Release 1.4 status: signed off.** `make signoff` on a clean clone of 02abbf7 took 107 minutes (layouts and views 25, sign-off 58, own checks 24): 1.0, the 1.1 ECO, the grade and the derivative rebuilt to their checksums, and the base to the DEF of run spare-final; `dcu.toml` gave SIGNOFF PASS (29 checks), `dcu_eco.toml` SIGNOFF OPEN on its two listed goals, and `dcu_fast.toml`, `dcu_narrow.toml` and `dcu_spare.toml` SIGNOFF PASS (30 checks each). Every own check passed but the ECO's own equivalence proof, the listed miss of release 1.1, and the base's pin-table comparison, which stopped on a build folder that a clean checkout lacks. After that fix (1a0a5a2) every own check of the base passed in the same clone, with nothing rebuilt. A second clean-clone run of 1a0a5a2 stopped when the disk filled and was not repeated. `signoff run signoff/dcu_spare.toml --release` in the first clone gave SIGNOFF PASS with 30 checks. The base's global route overflow (9 edges, best 6) is the project's own item on `signoff/pending`. The record is `runs/release.rst`. Since release 1.5 the clock-cell drop is judged for both rails, and the base reads 2.23%, over the limit. That miss is on `signoff/pending`, and the repaired base of release 1.5 replaces the base.

## Release 1.5: the port repair

Release 1.5 mends four faults at the ports of release 1.1's function and lays the repaired function out afresh as the spare-cell base was (`make GRADE=repair`, built in `build/repair`), in 1.0's outline, on 1.0's pins and macro places and with the same 91 spare groups. It replaces the spare-cell base as the layout a chip takes for this function, and is signed off under `signoff/dcu_repair.toml`. The RTL and bench changes are `eco/port_repair_rtl.patch` and `eco/port_repair_tb.patch`, which make applies to a copy after the 1.1 patches. After either reset `l2_fill_ready` now waits for the resent configuration, a fill first presented before its entry's read was accepted is dropped and logged with code 9, `l2_snp_ready` stays low while a snoop answer waits, and the fill-beat assertion allows a burst cut by `rst_n`. The bench has a directed case for each (verification chapter, Release 1.5 bench). The clock-cell drop check now adds the VDD drop and the VSS rise, and the repaired base's M7 straps stand every 2.7 um to meet it. The result is in the specification (Repaired base), the runs in `runs/repair.rst` and the chip's side in the integration notes.

![layout of the repaired base](doc/layout_repair.png)

The repaired base's layout (`make GRADE=repair layout-picture`), colours as above, with the spare groups marked in red.

The figures come from run repair-final, the layout of commit e113d4d (DEF sha1 d24211d0), and its full sign-off `signoff run signoff/dcu_repair.toml --record`, which gave SIGNOFF PASS with 29 checks. The own checks on that layout passed (`make GRADE=repair repair-final-checks`): skew, SLVT share, chains, the clock-cell drop for both rails, the scan shift simulation, the floorplan and layer check, the equivalence proof of the routed netlist against the repaired RTL, the BIST runs and the runs from random starts of the repaired bench on the routed netlist, the reset check, the spare check, the pin table and the M8 and M9 wires against 1.0's, and the views read back at a top, each with its bad case.

| target | spare-cell base (spare-final) | repaired base (repair-final) |
|---|---|---|
| function | 1.1 | 1.1 with the port repair |
| outline, pins, macros, M8 and M9 | 1.0's, frozen by sign-off | 1.0's; sign-off freezes V8 and M9, the own strap check M8 |
| setup at SS (every mode) | +38.9 ps | +54.2 ps, estimate |
| hold at FF | +20.6 ps | +21.3 ps in func and bist, +16.1 ps in shift (plan margin 20 ps, listed) |
| clock skew on clk (own check, 80 ps) | 33.2 ps SS, 36.2 ps FF | 34.7 ps SS, 32.0 ps FF over 7,362 flops and 12 macros |
| clock slew at TT (60 ps) | 31.6 ps | 37.8 ps |
| static IR drop (2.4% at the virus) | 1.42% VDD, 1.71% VSS | 1.17% VDD, 1.53% VSS at 70.71 mW, estimate |
| IR drop at clock cells (2% at 1.25 times, both rails) | 2.23%, over | 1.94% (`clkbuf_5_12__f_clk`), estimate |
| M7 straps | every 5.4 um | every 2.7 um, 135 pairs |
| SLVT share (32%) | 1.1% of 47,623 cells | 0.5% of 48,194 cells |
| utilization (reported) | 55.48% placed, 57.63% routed | 55.51% placed, 57.76% routed |
| scan chains (within 5%) | 968 flops each | 968 to 969 flops, 3 lockup latches |
| spare cells | 91 groups, reach 19.68 um | 91 groups, reach 19.47 um (36.59 and 22.30 um inside the keep-outs) |
| equivalence of the routed netlist | EQUIVALENT against 1.1's RTL | EQUIVALENT against the repaired RTL |
| mutants, coverage, bench | pass | pass (bench 16 of 16 with the directed cases) |
| global route | 9 edges over | 3 edges one track over, routed with no violation, on the pending list |
| sign-off | SIGNOFF PASS (29 checks) | SIGNOFF PASS (29 checks) |

**Release 1.5 status: signed off, the repaired base.** `make signoff` on a clean clone of e113d4d took 147 minutes (layouts and views 38, sign-off 76, own checks 34). 1.0, the 1.1 ECO, the grade, the derivative and the spare-cell base rebuilt to their checksums, and the repaired base to the DEF and netlist of run repair-final (now in `flow/repair.sha1`, which `make rebuilt` checks from b93890e on, passed in the same clone). `dcu.toml` gave SIGNOFF PASS (29 checks), `dcu_eco.toml` SIGNOFF OPEN on its two listed goals, and `dcu_fast.toml`, `dcu_narrow.toml`, `dcu_spare.toml` and `dcu_repair.toml` SIGNOFF PASS (30 checks each, the repaired base's record check 21 of 21). Every own check of the repaired base passed. make ended with exit 2 on listed misses alone: the clock-cell drop for both rails on the five earlier layouts (2.10%, 2.31%, 2.84%, 2.05% and 2.23%, as run clock-sum) and the ECO's own equivalence proof, all on `signoff/pending`. `signoff run signoff/dcu_repair.toml --release` in the same clone gave SIGNOFF PASS with 30 checks (15 min). CI passed on a clean clone of e113d4d in 19.6 min with an empty `HOME`, beside the clean-clone `make signoff`, and alone on a clean clone of ea12895 in 13.8 min. Open on `signoff/pending` for the repaired base: 3 global route edges one track over, routed with no violation, and hold in shift 3.9 ps short of the base's 20 ps plan margin. The record is `runs/release.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top module `dcu` |
| `models/` | behavioural models of the two SRAM macros (with stuck cells by plusarg) and the clock-gate cell, for simulation |
| `tb/` | the self-checking top-level testbench, its reference model and the directed sequences of the protocol models' cases |
| `tests/` | bench, unit, scan, gate-level and reset runners, unit testbenches, test inputs in `tests/cases/` |
| `model/` | Murphi models of the L2 messages and of the pipeline (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) and the flow's own |
| `flow/` | layout scripts by stage, driven by `flow/flow.mk`, and the hand-off views (`flow/views.mk`) |
| `scripts/` | the project's own checks of targets that sign-off does not measure, the view read-back, pictures and the pin table |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `doc/` | specification, interface, design review, verification, protocol models and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs the machine's synthesis, layout, simulation and equivalence tools (see `tools/README.rst` for their versions and which one runs each step), OpenROAD, KLayout, Verilator, Yosys, Python 3 with numpy and matplotlib (for `make ir-map`), ImageMagick (for `make layout-picture`) and the sign-off command `signoff`, which is the project's sign-off. The protocol models need Debian's `rumur`. The ECO patch derivation (`make eco`) proves each matched net with the SAT solver z3 (Debian package `z3`).

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs the unit tests, every bench run, the bench at 2 and 6 miss entries, the four-state check that no control output is unknown after reset, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the grade's flow through placement with its own early run and equivalence proof (`make fast-early`), the same for the narrow derivative (`make narrow-early`), the same for the spare-cell base against the patched RTL with its spare check and the check's five bad copies on the placed DEF (`make spare-base-early`), the same for the repaired base (`make repair-early`), the unit tests and every bench run of the repaired copy with the port repair's directed cases (`make repair-check`), the floorplan check with its placed and routed bad cases and the case with one macro moved, the scan shift simulation of the placed netlist, and the bad cases of the project's own checks.

`make signoff` rebuilds from a clean checkout every layout that it signs off: synthesis, the layout of 1.0 to GDS (`make gds`, about 3 minutes on 8 threads), the 1 GHz grade (`make GRADE=fast gds views`), the narrow derivative (`make GRADE=narrow gds views`), the spare-cell base (`make GRADE=spare gds views`), the repaired base (`make GRADE=repair gds views`), the hand-off views of each, a check of the five rebuilt layouts against their checksums (`make rebuilt`), the sign-off runs of their five configurations, two pairs side by side with 7 jobs each and the repaired base's alone with 14, then the project's own checks on each layout with their bad cases (`make GRADE=spare spare-final-checks` and `make GRADE=repair repair-final-checks` for the two bases). Neither it nor `make ci` runs the ECO stage of release 1.1 or the checks of its layout (see Release 1.1). On a clean clone of 7ab0137 it took 100 minutes (layouts and views 11, sign-off 68, own checks 21) and ended on the listed misses alone. `make GRADE=fast grade-plan` times 1.0's layout at the grade's period and sorts the failing paths. `make views` writes a Liberty model for func and shift at SS and FF (bist uses func's), each mode's SDC, SPEF per corner, the netlist with and without supply connections, the GDS with fill and the abstract LEF, and `make check-views` times them at a top and reads the abstract back. `make bist-final` reruns the BIST case on the routed netlist. `make ir-map` and `make layout-picture` redraw the two pictures in `doc/`, and `make pin-table` the pin list of the integration notes. `make model` runs the protocol models. Build outputs go to `build/`.
