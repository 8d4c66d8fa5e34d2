Hand-off views
==============

The views were built by ``make views`` from the routed layout of commit d6d8016 (the layout of run closure-route), and read back at an empty top by ``make check-views``. The build took about 2 minutes with four threads, beside a sign-off run, and ``make check-views`` and ``make check-views-bad`` about a minute together. The method was first worked out on the layout of run third-route, where all six timing views passed.

Views
-----

=====================  ======================================================================
view                   content
=====================  ======================================================================
``dcu_func_ss.lib``    timing model of func at ss, also used for bist
``dcu_func_ff.lib``    timing model of func at ff, also used for bist
``dcu_shift_ss.lib``   timing model of shift at ss
``dcu_shift_ff.lib``   timing model of shift at ff
``dcu_func.sdc``       func constraints as the timer reads them, both corners
``dcu_shift.sdc``      shift constraints, likewise
``dcu_bist.sdc``       bist constraints, likewise
``dcu.lef``            abstract with signal pins, supply pins on M8 and M9, obstructions on M1 to M7
``dcu_ss.spef``        parasitics of the route stage's extraction
``dcu_ff.spef``        the same extraction, because the kit has one set of rules
``dcu.v``              routed netlist without supply connections
``dcu_power.v``        routed netlist with VDD and VSS on every cell
``dcu.gds``            layout with filler cells
=====================  ======================================================================

The bist constraints source the functional ones and add nothing, so the written ``dcu_bist.sdc`` equals ``dcu_func.sdc`` line for line and bist has no models of its own. The check times bist at the top with the func models against the block's bist slacks.

Each model is written in a session with one corner, from a copy of the mode's constraints without set_driving_cell. The timer at the top reads the insertion delay of clk and pclk from the models' min and max clock tree path arcs when asked for internal latency (``report_clock_latency -include_internal_latency``). Derated as the check counts them, clk reads 220.8 to 300.8 ps and pclk 248.3 to 295.4 ps after the pin at ss, and 131.4 to 187.8 ps and 139.5 to 165.9 ps at ff.

Two properties of the model writer were found on the way. Its clock-to-output, combinational and clock tree path arcs are nominal, while its setup and hold arcs carry the block's 5% derates (a model written without derates had the same output arcs and setup arcs about 30 ps lower). The top's own derates therefore belong on the instance, and the insertion must be derated by hand. It also leaves out every exception with ``-to``, so the bounds on ``scan_out`` in func are lost from the models.

Slack comparison
----------------

Each view was timed at a top that instantiates the model, with the mode's written constraints. Lines on the block's inner pins, cells and libraries are left out. The port budgets are moved from the block's reference register to the instance's clock pin, the late ones by the latest and the early ones by the earliest insertion, each derated like the block's cells. A budget given without ``-max`` or ``-min`` is moved once for each side. The block's slacks come from the routed database with the view's SPEF and the original constraints of the mode, at one corner.

The top may read at most 2 ps more slack than the block at any port, which covers the interpolation of the model's tables. It may read less slack by at most the derated insertion range of the model (latest late less earliest early), because the budgets at the top count from the earliest or latest register instead of the reference one, and the top has no clock reconvergence credit inside the block.

The bounds that ignore clock latency (``scan_in*``, ``rst_n`` and ``presetn`` with ``-from``, ``scan_out*`` with ``-to``, in func and bist) are compared port by port, each against its own allowance. The block counts such an input bound from the reference register's clock to the data pin of the capture register, with no capture insertion. At the top the setup arc has already taken off that register's insertion, early derated. The model does not say which register is behind a port, so the check moves every input bound down by the largest insertion that a setup arc can hold (the latest nominal insertion of either clock, derated early). An output bound is counted at the block from the launch register's clock pin, and at the top the clock-to-output arc adds the launch insertion, late derated. The check therefore takes back the output budget's move and raises the bound by the smallest insertion such an arc can hold (the earliest nominal insertion of either clock, derated late). With these moves the top cannot read more slack than the block on any of these ports, whichever register is behind it. An input bound may read less by the insertion range plus the spread between that largest capture insertion and the earliest derated insertion, and an output bound by the insertion range.

The check was rerun after this change on the final layout, with the views rebuilt because flow/views.mk changed. The ordinary ports read exactly as before. The bounds came out as below::

    view func_ss: capture insertion up to 272.1 ps in the setup arcs, launch insertion from 244.0 ps in the clock-to-output arcs
    view func_ss: scan_in[2] setup bounded to 903.9 ps, slack 723.4 ps at the block and 673.6 ps at the top, -49.8 ps within +2.0 / -131.3 ps
    view func_ss: scan_out[2] setup bounded to 1199.2 ps, slack 769.1 ps at the block and 734.5 ps at the top, -34.6 ps within +2.0 / -80.0 ps
    view func_ss: 18 ports under bounds that ignore clock latency, worst optimism 0.0 ps (none), worst pessimism 79.1 ps (rst_n setup)

=====  ======  ======  ===============  ================================  ==================================  ===========  =======
mode   corner  slacks  optimism, worst  pessimism, worst                  bounds, least and most pessimism    limit        verdict
=====  ======  ======  ===============  ================================  ==================================  ===========  =======
func   ss      1758    0.0 ps           60.6 ps (``l2_wb_last`` hold)     21.9 to 79.1 ps of 131.3 ps         2 / 80.0 ps  PASS
func   ff      1758    0.0 ps           54.9 ps (``l2_wb_last`` hold)     16.7 to 59.2 ps of 94.9 ps          2 / 56.4 ps  PASS
shift  ss      1776    0.0 ps           45.8 ps (``scan_out[7]`` hold)    none                                2 / 80.0 ps  PASS
shift  ff      1776    0.0 ps           47.1 ps (``l2_req_valid`` hold)   none                                2 / 56.4 ps  PASS
bist   ss      1758    0.0 ps           60.6 ps (``l2_wb_last`` hold)     21.9 to 79.1 ps of 131.3 ps         2 / 80.0 ps  PASS
bist   ff      1758    0.0 ps           54.9 ps (``l2_wb_last`` hold)     16.7 to 59.2 ps of 94.9 ps          2 / 56.4 ps  PASS
=====  ======  ======  ===============  ================================  ==================================  ===========  =======

The most pessimistic bound is that of ``rst_n`` and the least that of ``presetn`` at ss and ``scan_out[5]`` at ff. The allowance given is that of the input bounds, while the output bounds are held to the insertion range in the limit column. Shift has no bound that ignores clock latency, so ``scan_in*`` and ``scan_out*`` are compared there against their 2 ns budgets like every other port.

Before this change the check moved every input bound by the latest late insertion, and the zero input budget behind it by the earliest, which was fitted to the layout of run third-route. It left ``scan_in[2]`` optimistic on two layouts. The layout of run closure-trial (narrower M6 straps) was checked again with the views written from it by the same make targets (``VIEWS_LAYOUT_DIR`` set to its folder).

==============================  ========================  =======================  =========================
layout and view                 ``scan_in[2]``, before    ``scan_in[2]``, after    bounds, most pessimism
==============================  ========================  =======================  =========================
closure-route (final), func ss  +1.6 ps, PASS             -49.8 ps, PASS           79.1 ps of 131.3 ps
closure-route (final), func ff  -14.7 ps, PASS            -53.2 ps, PASS           59.2 ps of 94.9 ps
closure-trial, func ss          +5.1 ps, FAIL             -38.1 ps, PASS           66.9 ps of 119.5 ps
closure-trial, func ff          -11.3 ps, PASS            -48.3 ps, PASS           53.9 ps of 91.8 ps
==============================  ========================  =======================  =========================

On the trial layout every view and the abstract passed, with no optimism at any port. The earlier check, run on the same trial views, still failed with ``FAIL tolerance: scan_in[2] setup reads 5.1 ps more slack at the top, over 2.0 ps``.

Before the budgets were moved by the derated insertion, the first trial counted every budget from the midpoint of the two arcs without derates. It read up to 40.8 ps optimistic on the APB ports and 30 ps on core hold at func ss. Before the bounds were adjusted at all, ``scan_in*``, ``rst_n`` and ``presetn`` read 242 to 290 ps optimistic, and ``scan_out*`` 250.7 ps at func ss.

The bad case (a report with a slack far off, a port unconstrained at the block only, an unreadable line and no hold section) failed on each item::

    FAIL unparsed: line 5 of tests/cases/views_bad_ports.rpt: l2_req_valid 12,5
    FAIL section: no hold section in tests/cases/views_bad_ports.rpt
    FAIL constrained: core_resp_valid setup is INF at the block and 112.480347 at the top
    FAIL tolerance: core_req_valid setup reads 1949.9 ps less slack at the top, over the insertion range of 80.0 ps

The bad bounds (tests/cases/views_bad_bounds.rpt, with ``rst_n`` given far more slack and ``scan_out[2]`` far less than the block has) failed on both ports::

    FAIL bound: rst_n setup reads 286.0 ps less slack at the top, over its allowance of 131.3 ps
    FAIL bound: scan_out[2] setup reads 634.5 ps more slack at the top, over 2.0 ps

Abstract
--------

The abstract was read with the technology LEF into an empty database, and one instance was placed at (10, 20) um. All 907 signal pins matched the routed DEF in layer and shape, each on the edge and layer that the floorplan's pin rules give (M4 on the west edge, M5 on the north and south edges). VDD has 18 shapes on M8 and 73 on M9, VSS 18 and 74, which are exactly the mesh straps of the DEF. M1 to M7 are obstructed over the block, and M8, M9 and Pad are open to the top.

The bad abstract (one pin on the wrong edge and layer, a single VDD strap, an obstruction on M9) failed on pins, edges, supply and obstructions.

Not checked
-----------

- The SPEF views are the route stage's extraction, which has no via resistance, because the technology LEF gives none. The sign-off extraction assigns it.
- The input bounds rely on the block's reference register, with the clock port's driver, seeing no more insertion than the model's latest. No input bound came closer than 17.9 ps (``presetn`` at ss on the trial layout), but the assumption itself is not checked.
- Cross-clock paths between the top and the block in shift, and any hold check at the top on the insertion of pclk's delayed tree, were only covered by the port slacks.
- The GDS was not opened; its filler cells follow from the DEF it was streamed from. The kit has no density fill rules.
- Nothing was routed at the top over the abstract, and no supply was joined to its pins.
