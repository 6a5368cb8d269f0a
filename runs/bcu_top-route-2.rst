Top with a 60 um spine: placement run 10, clock tree run 6 and routing
=======================================================================

After the first global routing overflowed (``bcu_top-route-1.rst``), the top was synthesized again, with the
spine at 60 um and the output pins 30 um beyond it on the east edge (``make top-synth``, then
``make top-orfs-do-floorplan`` and ``do-place``, eight threads). The outline is now 822.8 by 189.9 um.

Placement
---------

Legalization failed twice before it passed. Global placement keeps the edge stages in exclusive fences, but
the output ports' buffers and the repair buffers on the edge nets land inside them, and later the clock
tree's buffers do too, and none has a legal row outside the fence within the legalizer's reach::

    [INFO DPL-0034] Detailed placement failed on the following 34 instances:
    [INFO DPL-0035]  wire14195
    [INFO DPL-0034] Detailed placement failed on the following 8 instances:        (clock tree step)
    [INFO DPL-0035]  clkbuf_leaf_23_clk_gated_21_c7

The fences now serve global placement only and are removed before legalization
(``flow/bcu_top/pre_detail_place.tcl``). The flow's own check of the placed top (``make top-check``,
functional mode, ideal clocks) read::

    SLVT share: 2216 of 32986 cells, 6.7% (limit 25%)
    Cells 46410 (taps and buffers included), area 5545 um2, macros 102764 um2, utilization 70.3%
    Corner slow: setup WNS 100.9 ps, TNS 0.0 ps, hold WNS 22.3 ps
    Corner fast: setup WNS 255.6 ps, TNS 0.0 ps, hold WNS -19.7 ps

Clock tree
----------

The tree step (``bcu_top-cts-3.rst``) ran unchanged. Setup repair closed 19 endpoints on the gate copies'
enables and hold repair closed at its 8 ps margin with 7,623 buffers::

    final |       2 |      31 |        1 |      0 |     2 |    +0.0% |    2.936 |        0.0 |        0.0 |      0 | slot\[0\].port.gate.icg
    [INFO RSZ-0046] Found 5392 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7623 hold buffers.

The check of ``4_cts.odb`` (functional mode) read::

    Cells 57064 (taps and buffers included), area 6779 um2, macros 102764 um2, utilization 71.1%
    Corner slow: setup WNS -58.4 ps, TNS -150.2 ps, hold WNS 7.6 ps
    Corner fast: setup WNS 209.4 ps, TNS 0.0 ps, hold WNS 2.4 ps

The setup miss is the functional mode's bound of 1000 ps from ``rst_n`` to the input port's reset
synchronizer, whose input delay counts from the mean arrival. The flow's own mode leaves that bound out (see
the SDC), so the repairs of the flow never see it, and the top's ECO stage now works in the functional mode.
Of the clock arrivals at SS, the latest is the clock pin of ``constant_store.half[1]``, which the flow hung
on the nearest leaf of the register branches, 89 um from its buffer.

Global routing
--------------

With the 60 um spine, the router's overflow after five extra iterations fell from 11,375 global cells to
487, and it kept halving every five iterations::

    congestion-5.rpt     487 cells, overflow 706
    congestion-10.rpt    310 cells, overflow 359
    congestion-15.rpt    169 cells, overflow 174

The iterations had slowed to three minutes each, and in the trials of run 1 the router went on to drop the
clock nets' non-default rules one net at a time, each with another round of iterations. The flow therefore
stops after fifteen iterations and leaves the rest to the detailed router (``GLOBAL_ROUTE_ARGS`` with
``-allow_congestion``).

The run used for the next stage (``make top-orfs-do-5_1_grt``) stopped after fifteen iterations with 236
tracks of overflow, at most three in any global cell, and it took 18 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1486742        478519           32.19%             1 /  0 / 44
    M4             1425453        452708           31.76%             2 /  0 / 63
    M5             1618823        102872            6.35%             0 /  3 / 95
    M6             1986464        314752           15.84%             1 /  0 / 34
    Total         11731027       1692633           14.43%             4 /  3 / 236
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A first run with ``-allow_congestion`` alone went on past its fifteen iterations into that round of
dropped rules (``GRT-0273`` on ``clknet_0_clk_gates_7``), so the flow now takes the non-default rules off the
378 nets that carry one before global routing. Those are the clock tree's root nets, which then route at
single width and spacing.

The global routing stage then ran the flow's ``repair_design`` on the routed estimate (342 buffers on 237 nets
over their slew limit) and began to route again around them. That had not finished 35 minutes later, when
this pass ended, so neither the stage's timing repair nor detailed routing has run, and there is no routed
timing of the top yet. The saved databases are ``4_cts.odb`` and the placement before it.
