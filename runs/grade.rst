Runs of the 1 GHz grade
=======================

The grade is release 1.0's RTL laid out again for clk at 1,000 ps (``make GRADE=fast``, ``signoff/dcu_fast.toml``). It takes its outline and pins from the final DEF of 1.0, whose checksum is in ``eco/start.sha1``, and every flow change below was checked to leave that DEF and the DEF and netlist of the 1.1 ECO (``eco/final.sha1``) byte for byte as they were.

Plan
----

Run grade-plan timed the routed layout of 1.0 at 1,000 ps with sign-off's settings (``signoff run`` on a copy of the grade's configuration pointing at 1.0's files, ``--only slack,clocks``). Hold and the clock checks passed in every mode and corner. Setup failed at SS in func and bist::

  fail setup/func/SS: -0.13786 ns (at least 0), u_core.u_tag_array.g_way[2].u_ram.u_macro/rd_out[13]
       to u_core.u_pipeline.m_error_dirty$_DFF_P_/D; 773 of 16272 endpoints miss, by 32.37 ns in all
  fail output_setup/func/SS: -0.042075 ns (at least 0), u_core.u_request_port.out_entry[60]$_DFF_P_/QN
       to core_resp_data[54]; 69 of 308 endpoints miss, by 1.522 ns in all

``make grade-plan`` (``scripts/grade_plan.tcl`` on sign-off's SS extraction) sorted the failing endpoints into the groups of the specification's plan and gave the handshake inputs and the read, write and address slack of each macro. Its worst path equals sign-off's within 0.5 ps. The tables are in the specification (1 GHz grade). The tag macros' read and write slacks sum to -108 to -146 ps, so useful skew was ruled out before any layout.

Layouts
-------

Figures are sign-off's unless the row says otherwise (setup at SS and hold at FF, worst over func, bist and shift). Each run changed one lever, chosen from the paths of the run before it.

==============  ==========================================================  ========  ========  ============  ============  ======================================================
run             change                                                      setup     hold      clock cell    SLVT, placed  outcome
==============  ==========================================================  ========  ========  ============  ============  ======================================================
grade-first     synthesis at 1,000 ps, 1.0's flow settings (6d670a2)        +20.4     +16.6     not run       4.5%          slack, clocks, electrical and frozen passed; hold 3.4 ps short of the 20 ps margin at FF (``a_wdata`` to ``t_wdata``)
grade-hold      hold repaired to 25 ps (f544661), full sign-off             +6.4      +21.6     2.42%         4.5%          crossings failed: chain 1 ended its pclk run on the first stage of event counter 2's Gray synchronizer; the clock cell check failed
grade-scan      first stages found behind reset gating, scan_in hold        +5.7      +21.4     not run       4.5%          crossings passed; without the scan_in repair shift hold read 14.6 ps at ``scan_in[4]``
                repaired (55e9387), slack and crossings only
grade-grid      M5 straps every 2.7 um instead of 5.4 um                    +15.2     +20.4     1.73%         4.8%          rails 1.66% VDD and 2.00% VSS at the virus power
grade-final     repair 15 ps past the period (afd68fb)                      +16.5     +21.9     1.68%         5.8%          rails 1.66% and 2.01%; taken as the grade's layout
==============  ==========================================================  ========  ========  ============  ============  ======================================================

The SLVT column is the flow's share of the placed cells, before the clock tree and hold repair (``reports/place_summary.rpt``, 2,339 of 40,523 cells on grade-final). The share on the routed layout, counted by the project's cell check over the standard cells without fill and taps, is 9.1% of 41,406 cells on grade-final, which is the figure the text and the README give.

Synthesis at 1,000 ps closed every group of the plan on the first layout, from -138 ps to +20.4 ps, with 4.5% SLVT. On that layout the tag macros' reads keep 20.9 to 23.2 ps and the handshake inputs 19.6 ps (``core_resp_ready``) and 19.9 ps (``core_req_valid``), with their clock-gate enables at 35.7 and 38.9 ps. On grade-final the tag macros' reads keep 41.7 to 67.2 ps, with 104 to 115 ps on their writes, and the handshake inputs 16.6 ps (``core_resp_ready``) and 20.9 ps (``core_req_valid``), with the enables at 26.5 and 38.3 ps.

In grade-hold, synthesis had put the reset gating of a Gray synchronizer's first stage in front of its D pin, which the stitch's search for first stages did not pass, so that flop ended a chain's pclk run and fed the lockup latch::

  fail synchroniser/u_config.*: u_config.u_event_counters.g_counter[2].u_counter.gray[2] to ...u_gray_sync.first[2]:
       stage 1 of 2 must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_1_0, ...second[2]

The stitch now also looks two cells behind a flop's D pin for a register of another clock. The same run's worst clock cell was ``clkbuf_5_13__f_clk`` at the west end of a row beside the tag column's halo, 13.5 mV down at the virus power against 8.1 mV 4 um further east. Its current ran along the cell rail to the next M5 strap, so the straps were halved in pitch, as the plan provides for a clock cell over 2%. Denser M5 left the rails unchanged, because their worst point is the tag macro of way 1.

Sign-off of grade-final
-----------------------

``signoff run signoff/dcu_fast.toml --record`` on the layout of commit afd68fb gave SIGNOFF PASS with 29 checks, and wrote the grade's figures into ``runs/signoff.csv``::

  PASS  frozen       7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  figures: power_mw=81.879 period_ns=1 setup_slack_ns=0.016513 hold_slack_ns=0.02185
  SIGNOFF PASS dcu_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rails dropped 1.66% (VDD) and 2.01% (VSS) at the virus power, both at the tag macro of way 1. The project's own checks on the same layout (``make GRADE=fast`` with the targets of ``make signoff``) all passed: clk skew 28.5 ps at SS and 27.8 ps at FF over 7,055 flops and 12 macros, SLVT 9.1% of 41,406 cells, chains of 928 to 929 flops with the shift simulation passing all eight, the worst clock cell at 1.68% at 1.25 times (``clkbuf_4_7__f_clk``), the routed floorplan check, the routed netlist proved equal to the RTL, the BIST run and the runs from random starts on the routed netlist, and the views read back at a top, each with its bad case.

Not checked
-----------

- The plan's expected gains for SLVT, sizing and placement were never tested, because synthesis alone closed every group.
- The trials grade-scan, grade-grid and grade-final ran sign-off's slack, crossings, frozen, power and IR checks only, and the clock cell check. The full run is the one above.
