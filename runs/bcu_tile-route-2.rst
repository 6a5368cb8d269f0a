Tile at 62%, run 2
==================

The first routed tile ended at 59.7% of its core (``bcu_tile route 1``), since the floorplan sized the core for
an area growth of 1.12 from the scan netlist to the routed tile, where the run measured 1.07: 3,147 um2 of
scan netlist became 3,400 um2 of routed cells, 33 um2 of them taps. We sized the outline again from the
measured growth and ran the tile from its floorplan with eight threads (``make tile-place``,
``make tile-place-views``, then ``make tile-views``). The machine carried the top's runs beside it, with a
load average of 17 to 20 on 15 cores.

Outline
-------

The specification's limits now bound the die at 5,800 um2. At a 1.5:1 aspect with the 1.08 um core margin and
whole rows, a target of 62% gives a core of 5,444 um2, where 3,400 um2 of cells would be 62.45%, at the upper
end of the final check's band of 61.5 to 62.5%. The floorplan therefore aims at 61.8% before the taps, which
gives::

    Tile outline 93.150 x 62.100 um: netlist 3009 um2, scan 138 um2, final 3400 um2 expected on 5454 um2 of core (62.3%)

The die is 5,785 um2. The floorplan check's outline item, given the second pass's routed tile (95.1 by 63.5
um, 6,034 um2), fails as it should::

    FAIL  outline 95.1 x 63.5 um, 6,034 um2 of at most 5,800

The tile's pins keep their sides and layers (every pin placed by ``pins.tcl`` is fixed, so the flow's later
I/O placement leaves them alone).

Placement and tree step
-----------------------

============================  ==================  ==================
Figure                        Route 1 (59.7%)     Run 2
============================  ==================  ==================
Die                           95.1 x 63.5 um      93.15 x 62.1 um
Placed cells                  3,133 um2, 55.0%    3,133 um2, 57.4%
Setup at SS, placed           +77.9 ps            +73.4 ps
After the tree step           3,375 um2           3,379 um2, 61.9%
Hold buffers of the tree      1,379               1,441
Setup at SS, tree step        +46.8 ps            +49.1 ps
Hold at FF, tree step         +6.9 ps             +7.8 ps
Hold buffers at global route  369                 190
SLVT share                    13.7%               13.6%
============================  ==================  ==================

Global routing had no overflow (131,957 um, M2 at 49.8%).

Detailed routing
----------------

Detailed routing went down to 14 markers by its sixth iteration and stayed there (M2 spacing, shorts and
end-of-line keep-outs)::

    [INFO DRT-0199]   Number of violations = 6176.
    [INFO DRT-0199]   Number of violations = 824.
    [INFO DRT-0199]   Number of violations = 612.
    [INFO DRT-0199]   Number of violations = 94.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 14.

    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

From the sixth iteration on, each iteration ran on about one thread for 20 to 45 minutes
(``cpu time = 00:20:40, elapsed time = 00:20:44``), against the first iterations' eight, and the routing took
4 h 22 min in all (2 h 6 min for route 1 on a less loaded machine). It ended clean after eleven iterations.

ECO stage, views and sign-off
-----------------------------

The ECO stage found nothing to repair on the extracted wires (hold at FF above its 6 ps margin)::

    ECO slow: setup WNS 43.0 ps, TNS 0.0 ps, hold WNS 17.8 ps
    ECO fast: setup WNS 236.8 ps, TNS 0.0 ps, hold WNS 8.4 ps

The finish, the flow's checks in both modes and the views (one session a corner) followed. The project's
final check passed all 19 items (``make final-check-tile``)::

    pass  SLVT share 3358 of 24815 standard cells, 13.5% (at most 25%)
    pass  utilization 62.20% of the core, target 62% (judged in [61.5, 62.5))
    pass  SS func: accumulate loop (32 registers) worst slack 353.6 ps, ending at accumulate.accumulator[22]$_DFF_P_/D

The whole sign-off run, with ``--record``, gave SIGNOFF PASS with the die-area goal met
(runs/bcu_tile-signoff-3.txt). It took 45 minutes on four cores beside the top's routing. Its first try
stopped with SIGNOFF ERROR, since the project then kept two lists of open items (``tb/pending`` beside
``signoff/pending``); they are one list now.

==========================  ====================  ====================
Figure (sign-off)           Route 1               Route 2
==========================  ====================  ====================
Die                         6,033.7 um2           5,784.6 um2
Utilization                 59.7%                 62.2%
Setup at SS                 +51.2 ps              +43.0 ps
Hold at FF                  +9.2 ps               +8.4 ps
Wire length                 97,000 um             96,168 um
Power (workload)            4.90 mW               4.88 mW
Drop                        0.19%                 0.20%
Clock slew at TT            n/a                   34.5 ps
==========================  ====================  ====================
