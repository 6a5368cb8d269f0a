Top global routing, run 1 (overflow over the SRAMs and at the east edge)
=========================================================================

We ran global routing (``make top-orfs-do-5_1_grt``, eight threads) on clock tree run 5, with the
platform's 25% derating on every layer. The router did not converge. After five of its thirty extra
iterations, its congestion report (``congestion-5.rpt``) listed 11,375 global cells over capacity, with a
summed overflow of 17,693 tracks in the horizontal direction and 5,283 in the vertical one::

    violation type: Horizontal congestion
        srcs: net:constant_store.half\[0\].sram.read_data\[74\] net:constant_store.half\[0\].sram.read_data\[76\] ...
        comment: capacity:6 usage:7 overflow:1
        bbox = (439.4700, 70.6800) - (440.0400, 71.2500) on Layer -

Summed over 25 by 15 um bins, the overflow sat in two places (# is 150 tracks or more, 3 is 50 to 150,
2 is 10 to 50, 1 is less):

====  ====================================
y um  x from 0 to 850 um, 25 um a column
====  ====================================
135   ``............####.22...........222.``
120   ``............3###.##11.........###.``
105   ``............3###.##11.........###.``
90    ``............23##.##12.........##..``
75    ``............33##.##21.........##..``
60    ``............####.##11.........###.``
45    ``............####.#32..........###.``
30    ``............####23321.........222.``
====  ====================================

The first is over both SRAM pairs (x 311 to 512 um) and the tiles north and south of them. The SRAMs take
M1 to M4 over 46.8 of the spine's 52 um, so a wire along the spine passes them only on M6, or on M2 and M4
in the 2.6 um beside them, or over the tiles on M6. Counting nets whose pins lie on both sides of a cut
through the placed top (own script on ``4_cts.odb``), 1,129 nets cross the limb buffer at x = 350 um and
1,008 the constant store at x = 450 um. The second is the east edge, where 2,971 nets cross x = 775 um:
the output buffer's 2,048 flops in their 50 um fence, and its 514 pins beside the 52 um spine.

The cells are not what is dense. In 20 by 10 um bins of the spine, the cell area stayed between 10 and 46%
of the bin.

We stopped the run at iteration 7 and tried less derating. The setting that we first wrote in
``FASTROUTE_TCL`` had no effect, since the flow reads that file at the floorplan only (the routing resources
that the log printed were unchanged), and it is now set again before global routing
(``PRE_GLOBAL_ROUTE_TCL``). Two trial sessions of our own, with M5 to M7 not derated and M2 to M4 at 20%
and at 10%, were still iterating after 15 and 5 extra iterations and had started to drop the clock nets'
non-default rules one net at a time (``GRT-0273``), so we stopped them as well. Less derating alone does
not remove this overflow.

Fix: the spine grows from 52 to 60 um, which gives M2 and M4 6.6 um on each side of the SRAMs, and the
output pins reach 30 um beyond the spine on the east edge. Both need a new floorplan and placement.

Placement run 9 also had the output buffer's fence at 70 um instead of 50. Detailed placement then failed
on 116 cells that global placement had put in or beside the fence, such as the result registers of the
spine port of tile 7 and buffers of the output pipeline, since the exclusive fence left them no legal row
within reach::

    [INFO DPL-0034] Detailed placement failed on the following 116 instances:
    [INFO DPL-0035]  load_slew13882
    [ERROR DPL-0036] Detailed placement failed.

Placement run 10 keeps the fence at 50 um.
