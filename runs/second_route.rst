Second route and the supply grid
================================

Run second-route carried the three fixes of the first-route record: port buffers, the pclk tree delayed to clk's insertion (six buffers), and M8 and M9 straps every 10 um. The full sign-off run (38 minutes, with ``--record``) passed every check but one:

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.9666 % (at most 2.4), 27.8 mV at u_core.u_tag_array.g_way[1].u_ram.u_macro
           fail drop/VSS: 5.1897 % (at most 2.4), 36.3 mV at u_core.u_tag_array.g_way[1].u_ram.u_macro

Hold in shift, which had missed by 64.6 ps on 57 endpoints, now passes at every corner (+4.8 ps at FF, the tightest). The own checks on this layout gave 24.2 ps (SS) and 28.2 ps (FF) of skew on clk, 0.6% SLVT, chains of 928 to 929 flops, and 3.85% at the worst clock buffer scaled to 1.25 times the virus power (limit 2%). The scan shift simulation passed all eight chains on the routed netlist.

The worst pins were the tag macros, and every pin over the limit lay in or beside the tag column. The macros take their current through the M5 straps of the macro grid, which were 0.12 um wide every 5.4 um, and the tag column is far from its rail's row of bumps on one rail or the other: the VSS bumps were all in the north row and the VDD bumps all in the south row.

The grid was changed in two steps, each judged by ``signoff run --only power,ir`` on a copy of the layout:

=================================================================  ===========  ===========  =================
grid                                                               VDD drop     VSS drop     clock cells (x1.25)
=================================================================  ===========  ===========  =================
M8 and M9 every 50 um (first-route)                                15.46%       31.42%       35.1%
M8 and M9 every 10 um (second-route)                               3.97%        5.19%        3.85%
and M7 every 5.4 um, wider M5 straps over cells and macros         2.58%        2.89%        not run
and M8 and M9 every 5 um, VDD and VSS bumps alternating            1.42%        1.72%        1.58%
=================================================================  ===========  ===========  =================

In the last step the bump map keeps its two rows at the 50 um pitch, but VDD and VSS alternate along each row, so each rail has bumps in both rows. The straps of M8 and M9 are 1.4 um wide every 5 um, which leaves the 1 um spacing that straps this wide need, and a bump's pad covers two or three straps of its net. ``scripts/bump_sources.py`` writes the sources from the bump map. DRC was clean at the intermediate grid, and the last grid is checked by the full run that follows it.

Note that these drops are at 69.8 mW, of which the macros take 59.7 mW, because sign-off adds the specification's 3.2 mW and 1.2 mW per macro to the power that the macros' Liberty gives. With the specification's figures alone the macros would take 30.4 mW, so the drops above are pessimistic, and all of them are estimates.
