Closure: hold at FF, final checks and the closing layout
========================================================

Run closure-route is the layout of commit d6d8016, taken from synthesis to GDS and through the full sign-off run with ``--record``. It changes the layout of run third-route in three ways: the scan chains are reordered along the clock leaves after the tree, hold repair keeps 20 ps in hand instead of 10, and the flow repairs hold on the crossings between clk and pclk as shift times them. The RTL is unchanged.

Hold at FF
----------

The worst 20 hold paths of each mode at FF on the layout of run third-route (timed in one-corner sessions on its extracted wires) all ended within 1.5 ps of the repair margin of 10 ps, which the extraction reproduced to within a picosecond. Most were shift connections, a flop's ``QN`` straight into the next flop's ``SI``, whose capture clock came 20 to 27 ps after the launch clock, because the chain had been stitched by place before the tree existed and neighbours in a chain often hung on different leaves, or behind different clock gates (``g_response[6]`` into ``g_response[4]``, ``g_chunk[2]`` into ``g_chunk[3]``). The others were ``core_req_*`` inputs into the request registers behind their clock gate, and in shift the reset bridge's ``pclk_acknowledge`` into the first stage of its synchronizer. Of the 3,979 hold buffers of that netlist, 1,719 chains ended on an ``SI`` pin.

Three changes address these structures rather than single paths:

- After the tree, each domain's run of a chain is reordered so that flops on one clock leaf follow each other, keeping the first and last flop, the lockup latches and the lengths. Leaf changes along the chains fell from 3,902 to 461, and a shift path inside a leaf has no skew to cover.
- With that, hold repair keeps 20 ps in hand at both corners. It inserted 2,224 hold buffers at the tree stage, against 2,281 for 10 ps before the reorder and 4,769 for 20 ps without it.
- The flow's constraints keep the hold checks between clk and pclk, which the functional constraints cut. Shift runs the two clocks in phase and times every crossing, and the reset bridge's acknowledge, which had passed by a few picoseconds on the tree alone, missed by 0.8 ps in a trial once the chains were reordered.

A lower skew aim for the tree (20 ps instead of 60) was also tried. It took the skew at FF from 22.5 to 22.1 ps and needed 3,375 hold buffers instead of 2,281, so it was not kept.

=====  ======  ====================  =====================
mode   corner  hold, third-route     hold, closure-route
=====  ======  ====================  =====================
func   SS      +26.2 ps              +44.6 ps
func   TT      +16.9 ps              +29.5 ps
func   FF      +9.1 ps               +16.8 ps
shift  SS      +26.2 ps              +39.2 ps
shift  TT      +16.9 ps              +29.5 ps
shift  FF      +7.6 ps               +16.8 ps
bist   SS      +26.2 ps              +44.6 ps
bist   TT      +16.9 ps              +29.5 ps
bist   FF      +9.1 ps               +16.8 ps
=====  ======  ====================  =====================

Setup at SS went from +39.9 ps to +38.1 ps ps. The final netlist holds 2,576 hold buffers against 3,979, and 39,041 standard cells against 40,439.

Checks on the final layout
--------------------------

``make signoff`` now runs, after the sign-off command, the floorplan and layer check on the routed DEF (every signal wire on M2 to M7), the equivalence proof of the routed netlist against the RTL with ``scan_en`` held at 0, the bench's BIST run on the routed netlist, and the read-back of the hand-off views, each with a bad case that must fail. On this layout the proof was EQUIVALENT, with the 434,330 fill and 4,712 tap cells and nothing else left out, the BIST run passed (8 s of simulation), and the floorplan check passed every item.

======================================  ==================================================
check                                   closure-route
======================================  ==================================================
sign-off                                SIGNOFF PASS
global-route overflow                   9 gcell edges (pending, see the route overflow record)
detailed-route violations               0
clk skew, own check                     28.0 ps SS, 26.5 ps FF (limit 80 ps)
SLVT share                              1.4% of 39,041 standard cells
clock-cell drop at 1.25 x virus power   1.58%
static drop, VDD / VSS                  1.42% / 1.72% of 0.7 V (limit 2.4%), estimate
scan chains                             928 to 929 flops, 3 lockup latches, all 8 shifted in simulation
======================================  ==================================================

Not checked
-----------

The global-route overflow stands on the pending list. Sign-off's DRC ran on its sample of 76 of the die's 380 windows, and its own RTL proof left 228 of 23,990 compare points to random simulation, which the equivalence proof above covers. Every timing and power figure that touches a macro is an estimate.
