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

Release 1.1 was not made: two goals of its ECO configuration are missed, and stand on ``signoff/pending`` with their figures and causes (see the ECO record). The ECO layout is run eco-final-2, built by ``make eco`` at commit 5e2f7a0. The commits after it up to cbbe258 add an optional route with held wiring, which is off, and the proof of the routed netlist against the synthesized one; with them ``make eco`` rebuilds the same DEF and netlist.

Runs
----

==============================================  ==========  ====================================================================================
command                                         run time    result
==============================================  ==========  ====================================================================================
``make signoff`` on a clean clone of cbbe258    1 h 45 min  ``signoff/dcu.toml``: SIGNOFF PASS with 29 checks; ``signoff/dcu_eco.toml``:
                                                            SIGNOFF OPEN with 29 checks passed and goals open; every own check passed but
                                                            the ECO's own equivalence proof against the RTL (INCONCLUSIVE, on the pending
                                                            list); the proof of the routed against the synthesized netlist passed; exit 2
``make signoff`` on a clean clone of b42adea    2 h 1 min   ``signoff/dcu.toml``: SIGNOFF PASS with 29 checks; ``signoff/dcu_eco.toml``:
                                                            SIGNOFF OPEN with 29 checks passed, the record check among them (21 of 21
                                                            figures), and goals open; every own check passed but the ECO's own
                                                            equivalence proof (INCONCLUSIVE, on the pending list); exit 2
``signoff run signoff/dcu_eco.toml --release``  38 min      SIGNOFF FAIL with 29 checks passed and goals failed (3,135 cells added, 6,370
                                                            nets rerouted); run in the working tree at fc6fb43
``signoff run signoff/dcu_eco.toml --release``  30 min      SIGNOFF FAIL with 29 checks passed and goals failed, since the release bars
                                                            allow nothing open; run in the working tree at b42adea, beside the first
``.ci/run`` (``make -j 4 ci``)                  11.6 min    passed, on a clean clone of fc6fb43, beside the ``--release`` run above
``.ci/run`` (``make -j 4 ci``)                  7.9 min     passed, on a clean clone of c8b15d4, with the patched bench and unit tests,
                                                            and in 6.5 min on a clean clone of 07964aa
==============================================  ==========  ====================================================================================

Both clean clones rebuilt both layouts byte for byte: its 1.0 DEF equals the one in ``eco/start.sha1``, and its ECO DEF the one of run eco-final-2. The open goals are cells_added (3,135 against 3,000) and nets_rerouted (6,370 against 5,000). N/A in the ECO's runs: antenna (the kit has no antenna rules), rebuilt (no committed view is compared), levels (no hardened block) and faults (none listed).

Own checks on the ECO layout in ``make signoff``
------------------------------------------------

===============================================  ====================================================================================
check                                            result
===============================================  ====================================================================================
[frozen] exceptions against the patch            the configuration lists the 153 removed cells of ``patch.json``
clk skew over 7,174 flops                        29.4 ps at SS, 27.2 ps at FF (limit 80 ps)
SLVT share                                       2.9% of 42,023 standard cells (limit 32%)
scan chains                                      8 chains of 940 to 946 flops, 3 lockup latches
clock-cell drop at 1.25 times the virus power    1.59% at ``clkbuf_macro7193`` over 365 clock cells (limit 2%)
scan shift simulation                            8 of 8 chains
reset-X on the patched copy                      passed, and its bad case failed
floorplan and layers of the routed DEF           every item passed, utilization reported and not judged after RTL freeze
equivalence of the routed ECO netlist            INCONCLUSIVE against the patched RTL (no relation between the registers), on
                                                 the pending list; the planted fault was found
routed against synthesized ECO netlist           EQUIVALENT (ABC's ``&cec``, 15 s), and the planted AND4-to-OR4 fault was
                                                 reported at ``u_config.u_bist_capture.first_fail[9]``
equivalence of the copy's synthesized netlist    EQUIVALENT against the patched RTL
BIST run on the routed ECO netlist               passed with a data and a tag cell planted, and the stuck fail flag of macro 3
                                                 was found
timing views at a top, abstract read-back        all six views and the abstract passed, and the bad cases failed
===============================================  ====================================================================================

Not run or not met
------------------

- cells_added and nets_rerouted, the goals written from the first version's plan before its first run, are missed; the ECO record gives the attempts.
- The equivalence checker does not prove the routed ECO netlist equal to the patched RTL. The chain through the synthesized netlist stands in, without comparing register clocks. Sign-off's equiv and rtl checks pass on it.
- Sign-off's DRC ran on its sample of 76 of the die's 380 windows, and the kit has no antenna rules and no LVS deck.
- ``make model`` was not run for 1.1; the patch does not touch the L2 messages or the pipeline.
- Every figure that rests on the macros' typical-only timing and power is an estimate.

The first ECO layout (run eco-final, commit b9f7a64) had given SIGNOFF FAIL on equiv, rtl, clocks and goals; no clean-clone run was made of it.

Release 1.2
===========

Release 1.2 is the 1 GHz grade of the design of 1.0 (``signoff/dcu_fast.toml``), whose layout is run grade-final. ``make signoff`` ran on a clean clone of commit 9887e94, with ``build/`` a link to an empty folder, and ``signoff run signoff/dcu_fast.toml --release`` ran in the working tree at the same commit beside it.

Runs
----

==================================================  ==========  ====================================================================================
command                                             run time    result
==================================================  ==========  ====================================================================================
``make signoff`` on a clean clone of 9887e94        1 h 15 min  ``make rebuilt``: 1.0's DEF equals ``eco/start.sha1``, the ECO's DEF and netlist
                                                                ``eco/final.sha1``; ``signoff/dcu.toml``: SIGNOFF PASS with 29 checks;
                                                                ``signoff/dcu_eco.toml``: SIGNOFF OPEN with 29 checks passed and goals open;
                                                                ``signoff/dcu_fast.toml``: SIGNOFF FAIL, because the grade's design description
                                                                had not been written (every check that reads it stopped on its absence); exit 2
``signoff run signoff/dcu_fast.toml`` in the same   23 min      SIGNOFF PASS with 30 checks, the record check among them (21 of 21 figures)
clone after the fix (commit 87a45f1)
``signoff run signoff/dcu_fast.toml --release``     36 min      SIGNOFF PASS with 30 checks, the record check among them (21 of 21 figures);
                                                                run in the working tree at 9887e94, beside the clean clone's ``make signoff``
``.ci/run`` (``make -j 4 ci``)                      8.1 min     passed, on a clean clone of 87a45f1, with the grade's flow to placement, its
                                                                early sign-off and the proof of its placed netlist
==================================================  ==========  ====================================================================================

A second ``make signoff`` on a clean clone of 87a45f1 rebuilt 1.0 and the ECO to their checksums and gave SIGNOFF PASS for ``signoff/dcu.toml`` with 29 checks in its first 47 minutes. It was stopped there, during the ECO's sign-off, because it would not have ended before the session did, so no uninterrupted clean-clone run of the fixed commit reached the grade.

The grade's DEF in the first clean clone equals that of run grade-final byte for byte. ``make signoff`` built the grade with ``make GRADE=fast gds views``, which did not write ``build/fast/design.json``, since only the grade's ``place`` and ``final`` targets named it. Commit 87a45f1 makes ``gds`` and ``views`` name it too. The clone was brought to that commit, the file was written by make, and the grade's sign-off was run again in the clone. The commits between 9887e94 and 87a45f1 change documents and that dependency only, and leave every layout as it was.

Own checks in ``make signoff``
------------------------------

===============================================  ==============================  ==============================  ==============================
check                                            1.0                             1.1 ECO                         1 GHz grade
===============================================  ==============================  ==============================  ==============================
clk skew over flops and macros (80 ps)           38.9 ps SS, 35.2 ps FF          40.3 ps SS, 35.9 ps FF          28.5 ps SS, 27.8 ps FF
SLVT share (32%)                                 1.4% of 39,041                  2.9% of 42,023                  9.1% of 41,406
clock-cell drop at 1.25 times (2%)               1.58%                           1.59%                           1.68%
scan shift simulation                            8 of 8 chains                   8 of 8 chains                   8 of 8 chains
reset-X and its bad case                         passed                          passed (patched copy)           passed
floorplan and layers of the routed DEF           0 failed                        0 failed                        0 failed
equivalence of the routed netlist and the RTL    EQUIVALENT, fault found         INCONCLUSIVE (listed miss),     EQUIVALENT, fault found
                                                                                 fault found
routed against synthesized netlist               --                              EQUIVALENT, fault found         --
BIST run on the routed netlist                   passed, bad case failed         stuck and coupled cells         passed, bad case failed
                                                                                 passed, bad case failed
runs from random starts                          passed, bad case failed         --                              passed, bad case failed
views read back at a top                         passed, bad cases failed        passed, bad cases failed        passed, bad cases failed
===============================================  ==============================  ==============================  ==============================

The grade's clock-cell check in ``make signoff`` failed because it read ``build/signoff/dcu_fast/report.json`` while the grade's second sign-off run had emptied that folder. It was run again in the clone once that run had ended (1.68% at ``clkbuf_4_7__f_clk``, PASS).

Release 1.3
===========

Release 1.3 adds the narrow derivative (``signoff/dcu_narrow.toml``), whose layout is run narrow-final. ``make signoff`` ran on a clean clone of commit f7731fe, with ``build/`` a link to an empty folder, and ``signoff run signoff/dcu_narrow.toml --release`` ran in the same clone once the four sign-off runs of ``make signoff`` had ended, with its own output folder, beside the own checks.

Runs
----

==================================================  ==========  ====================================================================================
command                                             run time    result
==================================================  ==========  ====================================================================================
``make signoff`` on a clean clone of f7731fe        74 min      ``make rebuilt``: 1.0's DEF equals ``eco/start.sha1``, the ECO's DEF and netlist
                                                                ``eco/final.sha1``, the grade's DEF and netlist ``flow/fast.sha1``;
                                                                ``signoff/dcu.toml``: SIGNOFF PASS with 29 checks; ``signoff/dcu_eco.toml``:
                                                                SIGNOFF OPEN with 29 checks passed and goals open; ``signoff/dcu_fast.toml``:
                                                                SIGNOFF PASS with 30 checks; ``signoff/dcu_narrow.toml``: SIGNOFF PASS with 30
                                                                checks; every own check passed but the ECO's own equivalence proof, a listed miss
                                                                (INCONCLUSIVE), so make ended with exit 2
``signoff run signoff/dcu_narrow.toml --release``   21 min      SIGNOFF PASS with 30 checks, the record check among them (21 of 21 figures), in the
                                                                clean clone with ``--out build/signoff/dcu_narrow_release``
``.ci/run`` (``make -j 4 ci``)                      7.7 min     passed, on a clean clone of 29336b8, with the narrow derivative's flow to placement,
                                                                its early sign-off and the proof of its placed netlist
==================================================  ==========  ====================================================================================

The layouts of 1.0, the ECO and the grade rebuilt byte for byte, and the derivative's DEF and netlist in the clone equal those of run narrow-final (sha1 9fb8677b and 6efcab95). The sign-off runs went two side by side with 7 jobs each, 1.0 beside the ECO (21 min) and then the grade beside the derivative (23 min); the layouts and views took 10 min before them and the own checks of the four layouts 20 min after. The grade's run is the first uninterrupted clean-clone ``make signoff`` since release 1.2 to reach it, and it passed.

Own checks in ``make signoff``
------------------------------

=============================================  ========================  ========================================  =====================================  ========================
check                                          1.0                       1.1 ECO                                   1 GHz grade                            narrow derivative
=============================================  ========================  ========================================  =====================================  ========================
clk skew over flops and macros (80 ps)         38.9 ps SS, 35.2 ps FF    40.3 ps SS, 35.9 ps FF                    28.5 ps SS, 27.8 ps FF                 33.0 ps SS, 28.4 ps FF
SLVT share (32%)                               1.4% of 39,041            2.9% of 42,023                            9.1% of 41,406                         0.6% of 41,970
clock-cell drop at 1.25 times (2%)             1.58%                     1.59%                                     1.68%                                  1.18%
scan shift simulation                          8 of 8 chains             8 of 8 chains                             8 of 8 chains                          8 of 8 chains
reset-X and its bad case                       passed                    passed (patched copy)                     passed                                 passed
floorplan and layers of the routed DEF         0 failed                  0 failed                                  0 failed, macro places equal to 1.0's  0 failed, tag pairs
moved-macro bad case                           --                        --                                        failed on macro_places alone           --
equivalence of the routed netlist and the RTL  EQUIVALENT, fault found   INCONCLUSIVE (listed miss), fault found   EQUIVALENT, fault found                EQUIVALENT, fault found
BIST run on the routed netlist                 passed, bad case failed   passed, bad case failed                   passed, bad case failed                passed, bad case failed
runs from random starts                        passed, bad case failed   --                                        passed, bad case failed                passed, bad case failed
views read back at a top                       passed, bad cases failed  passed, bad cases failed                  passed, bad cases failed               passed, bad cases failed
=============================================  ========================  ========================================  =====================================  ========================

Release 1.4
===========

Release 1.4 adds the spare-cell base (``signoff/dcu_spare.toml``), whose layout is run spare-final. ``make signoff`` ran on a clean clone of commit 02abbf7, with ``build/`` a link to an empty folder, and ``signoff run signoff/dcu_spare.toml --release`` ran in the same clone once the five sign-off runs of ``make signoff`` had ended, with its own output folder, beside the own checks.

Runs
----

==================================================  ==========  ====================================================================================
command                                             run time    result
==================================================  ==========  ====================================================================================
``make signoff`` on a clean clone of 02abbf7        107 min     ``make rebuilt``: 1.0's DEF equals ``eco/start.sha1``, the ECO's DEF and netlist
                                                                ``eco/final.sha1``, the grade's ``flow/fast.sha1``, the derivative's
                                                                ``flow/narrow.sha1``; ``signoff/dcu.toml``: SIGNOFF PASS with 29 checks;
                                                                ``signoff/dcu_eco.toml``: SIGNOFF OPEN with 29 checks passed and goals open;
                                                                ``signoff/dcu_fast.toml`` and ``signoff/dcu_narrow.toml``: SIGNOFF PASS with 30
                                                                checks each; ``signoff/dcu_spare.toml``: SIGNOFF PASS with 30 checks, the record
                                                                check among them (21 of 21 figures); every own check passed but the
                                                                ECO's own equivalence proof, a listed miss (INCONCLUSIVE), and the base's
                                                                pin-table comparison, which stopped on a missing build folder, so make
                                                                ended with exit 2
``signoff run signoff/dcu_spare.toml --release``    19 min      SIGNOFF PASS with 30 checks, in the clean clone with
                                                                ``--out build/signoff/dcu_spare_release``
``make GRADE=spare -k spare-final-checks``          4 min       every own check of the base passed, in the same clone after the folder fix of
                                                                1a0a5a2 (``git pull``), with nothing rebuilt
``.ci/run`` (``make -j 4 ci``)                      9.1 min     passed, on a clean clone of 6aee48b with an empty ``HOME``, with the base's flow
                                                                to placement, its early sign-off, the proof of its placed netlist and the spare
                                                                check's bad copies
==================================================  ==========  ====================================================================================

The layouts of 1.0, the ECO, the grade and the derivative rebuilt byte for byte, and the base's DEF and netlist in the clone equal those of run spare-final (sha1 5777188b and 2fd2d289), which ``flow/spare.sha1`` now holds for later releases. The layouts and views took 25 min. The sign-off runs went two side by side with 7 jobs each, 1.0 beside the ECO (21 min) and then the grade beside the derivative (23 min), and the base's alone with 14 jobs (14 min). The own checks of the five layouts took 24 min after them. A second clean-clone ``make signoff`` of 1a0a5a2 was started to show the whole run with the fix, but stopped in its sign-off runs when the machine's disk filled with the build folders of both clones and the trials (``No space left on device``), and was not repeated. The base's own checks below are those of the re-run in the first clone.

Own checks of the base
----------------------

============================================  ==============================================================
check                                         spare-cell base
============================================  ==============================================================
clk skew over flops and macros (80 ps)        33.2 ps SS, 36.2 ps FF over 7,356 flops (182 spare) and 12 macros
SLVT share (32%)                              1.1% of 47,623
clock-cell drop at 1.25 times (2%)            1.36%
scan shift simulation                         8 of 8 chains, 968 flops each
reset-X and its bad case                      passed (patched copy)
floorplan and layers of the routed DEF        0 failed, utilization reported, macro places equal to 1.0's
equivalence of the routed netlist and RTL     EQUIVALENT against the patched RTL, fault found
BIST run on the routed netlist                passed with two stuck cells and with the record's three coupled
                                              cells, bad case failed
runs from random starts                       passed, bad case failed
spare check and its five bad copies           passed, each bad copy failed on its own rules
pin table against 1.0's                       equal (908 lines)
views read back at a top                      passed, bad cases failed
============================================  ==============================================================

Release 1.5
===========

Release 1.5 adds the repaired base (``signoff/dcu_repair.toml``), whose layout is run repair-final. ``make signoff`` ran on a clean clone of commit e113d4d, with ``build/`` a link to an empty folder, and CI ran on a second clean clone of the same commit beside it.

Runs
----

==================================================  ==========  ====================================================================================
command                                             run time    result
==================================================  ==========  ====================================================================================
``make signoff`` on a clean clone of e113d4d        147 min     ``make rebuilt``: 1.0, the ECO, the grade, the derivative and the spare-cell base
                                                                equal their checksums; ``signoff/dcu.toml``: SIGNOFF PASS with 29 checks;
                                                                ``signoff/dcu_eco.toml``: SIGNOFF OPEN with 29 checks passed and goals open;
                                                                ``signoff/dcu_fast.toml``, ``dcu_narrow.toml``, ``dcu_spare.toml`` and
                                                                ``dcu_repair.toml``: SIGNOFF PASS with 30 checks each, the repaired base's
                                                                record check 21 of 21; every own check of the repaired base passed; exit 2 on
                                                                the listed misses alone (the clock-cell drop on the five earlier layouts and
                                                                the ECO's own equivalence proof)
``make rebuilt``                                    1 min       after ``git pull`` to b93890e in the same clone, every checksum equal, the repaired
                                                                base's ``flow/repair.sha1`` among them
``signoff run signoff/dcu_repair.toml --release``   15 min      SIGNOFF PASS with 30 checks, in the same clone with
                                                                ``--out build/signoff/dcu_repair_release``
``.ci/run`` (``make -j 4 ci``)                      19.6 min    passed, on a clean clone of e113d4d with an empty ``HOME``, beside ``make signoff``,
                                                                with the repaired copy's bench and the repaired base to placement; alone on a
                                                                clean clone of ea12895, 13.8 min, passed
==================================================  ==========  ====================================================================================

The layouts and views took 38 min, the three pairs of sign-off runs 76 min (7 jobs each) and the own checks of the six layouts 34 min. The repaired base's DEF and netlist in the clone equal those of run repair-final (sha1 d24211d0 and 8e42311d). Its own checks gave: clk skew 34.7 ps at SS and 32.0 ps at FF over 7,362 flops and 12 macros, SLVT 0.5% of 48,194 cells, chains of 968 to 969 flops with 3 lockup latches, the clock-cell drop 1.94% for both rails at ``clkbuf_5_12__f_clk``, the scan shift simulation of all eight chains, reset-X on the repaired copy, the floorplan and layer check, the equivalence proof of the routed netlist against the repaired RTL with its planted fault found, the BIST runs and the runs from random starts of the repaired bench on the routed netlist with their bad cases, the spare check with its five bad copies, the pin table equal to 1.0's, every M8 and M9 wire equal to 1.0's with the shortened-strap copy failing, and the views read back at a top with their bad cases.

The earlier layouts' clock-cell checks failed with the figures of run clock-sum (2.10%, 2.31%, 2.84%, 2.05% and 2.23%), which stand on ``signoff/pending``. CI took 19.6 min while ``make signoff`` loaded the machine. Not run for this release: ``make model`` (the protocol models) and a metal-only change on either base.

Build without the 1.1 ECO stage
===============================

From bc4d7a2 on, ``make signoff`` and ``make rebuilt`` leave out the ECO stage of release 1.1, which no delivered layout uses since the repaired base of release 1.5 is laid out afresh. No layout changed. ``make signoff`` ran on a clean clone of 7ab0137 under ``/var/cache``, with ``build/`` an empty folder, and CI on a clean clone of bc4d7a2 before it, alone on the machine (7ab0137 changes documents only).

Runs
----

==================================================  ==========  ====================================================================================
command                                             run time    result
==================================================  ==========  ====================================================================================
``make signoff`` on a clean clone of 7ab0137        100 min     ``make rebuilt``: 1.0, the grade, the derivative, the spare-cell base and the
                                                                repaired base equal their checksums; ``signoff/dcu.toml``: SIGNOFF PASS with 28
                                                                checks; ``dcu_fast.toml``, ``dcu_narrow.toml``, ``dcu_spare.toml`` and
                                                                ``dcu_repair.toml``: SIGNOFF PASS with 29 checks each; lock not applicable in
                                                                all five, as the clone's parent folder holds no locked limits; every own check
                                                                of the repaired base passed; exit 2 on the listed misses alone (the clock-cell
                                                                drop on 1.0, the grade, the derivative and the spare-cell base)
``signoff run <config> --only lock``                0 min       PASS for each of the five configurations, in the working tree at 7ab0137
``.ci/run`` (``make -j 4 ci``)                      14.1 min    passed, on a clean clone of bc4d7a2 with an empty ``HOME``; on a clean clone of
                                                                0ff906a, 12.9 min, passed
==================================================  ==========  ====================================================================================

The layouts and views took 11 min. The sign-off runs took 68 min: 1.0 beside the grade (25 min) and the derivative beside the spare-cell base (27 min), 7 jobs each, then the repaired base alone with 14 jobs (16 min). The own checks of the five layouts took 21 min. The clock-cell drop for both rails read 2.10%, 2.84%, 2.05% and 2.23% on the four earlier layouts, as in run clock-sum, and 1.94% on the repaired base (1.25% on one rail), its skew 34.7 ps at SS and 32.0 ps at FF, SLVT 0.5% of 48,194 cells, all as in run repair-final. The same command on e113d4d, with the ECO stage, had taken 147 min. Not run: ``make eco`` and the ECO layout's sign-off and own checks, which e113d4d ran last (release 1.5 above), and ``signoff run --release``, since no layout changed.
