Release 1.0
===========

Release 1.0 is commit ba44c7e. Its layout is that of run closure-route (commit d6d8016), and the commits between the two change documents only. The release was made from a clean clone of the commit, with ``build/`` a link to an empty folder, and both of the runs below passed.

Runs
----

============================================  ==========  ===========================================================================
command                                       run time    result
============================================  ==========  ===========================================================================
``make signoff``                              57 min      SIGNOFF PASS with 29 checks, the record check among them (21 of 21 figures
                                                          within 2% of ``runs/signoff.csv``), then every own check passed
``signoff run signoff/dcu.toml --release``    44 min      SIGNOFF PASS with 29 checks, on the same clone's layout, beside the first
``.ci/run`` (``make -j 4 ci``)                6.2 min     passed, on another clean clone of the same commit
============================================  ==========  ===========================================================================

The two sign-off runs went side by side with 8 jobs each on one machine, which is why ``make signoff`` took longer than the 40 minutes of a run alone. The DEF that ``make signoff`` rebuilt is byte for byte the one of run closure-route. N/A in both runs: frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), rebuilt (no committed view is compared), levels (no hardened block) and faults (none listed).

Own checks in ``make signoff``
------------------------------

===============================================  ==================================================================
check                                            result
===============================================  ==================================================================
clk skew over 7,055 flops                        28.0 ps at SS, 26.5 ps at FF (limit 80 ps)
SLVT share                                       1.4% of 39,041 standard cells (limit 32%)
scan chains                                      8 chains of 928 to 929 flops, 3 lockup latches
clock-cell drop at 1.25 times the virus power    1.58% at ``clkbuf_macro7193`` over 365 clock cells (limit 2%)
scan shift simulation                            8 of 8 chains
reset-X                                          passed, and its bad case failed
floorplan and layers of the routed DEF           every item passed
equivalence of the routed netlist and the RTL    EQUIVALENT, and the planted fault was found
BIST run on the routed netlist                   passed, and the stuck fail flag of macro 3 was found
timing views at a top, abstract read-back        all six views and the abstract passed, and both bad cases failed
===============================================  ==================================================================

Figures
-------

The figures are those of run closure-route, which the record check held the release run to: setup +38.1 ps at SS (an estimate, through a tag macro), hold +16.8 ps at FF in every mode, static drop 1.42% on VDD and 1.72% on VSS, power 69.8 mW, 32,076 cells at synthesis and 39,041 placed, 55.22% utilization routed. The README's table gives the rest.

Not run or not met
------------------

- Global routing of the layout ends with 9 gcell edges one track over, which the project's own row on the pending list carries (route overflow record). Detailed routing leaves no violation. The release bar of the sign-off command does not judge that row.
- Sign-off's DRC ran on its sample of 76 of the die's 380 windows, and the kit has no antenna rules and no LVS deck.
- ``make model`` (the protocol models) was not run for the release. Neither the models nor the RTL changed during the closure work.
- Every figure that rests on the macros' typical-only timing and power is an estimate.

Release 1.1
===========

Release 1.1 was not made. The full sign-off run of its final ECO layout (run eco-final, commit b9f7a64) gave SIGNOFF FAIL on equiv, rtl, clocks and goals, which stand on ``signoff/pending`` with their figures and causes (see the ECO record). No clean-clone ``make signoff`` with both configurations and no ``signoff run signoff/dcu_eco.toml --release`` were run. CI, which applies the patches and runs the patched bench and unit tests, passed on a clean clone of commit 5babf73 in 10.1 minutes.
