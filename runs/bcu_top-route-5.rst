Top, third pass: floorplan to global routing on the smaller tile
=================================================================

We built the top again from its floorplan on the tile of ``bcu_tile route 2`` (93.15 by 62.1 um), with
eight threads, one stage at a time: ``make top-place``, ``make top-orfs-do-cts`` and the top's own global
routing stage. Until the tile was routed, the top read the tile's estimated views from its placement
(``make tile-place-views``) and, from the tree step on, from its tree step (``make tile-cts-views``). Both
come from ``flow/common/views.tcl`` as the final views do, without a driving cell on the clocks. The flow's
own abstract step, which the estimated views used before, reads the stage's SDC with a BUFx4 on the clocks.
The LEF of the estimated views has the routed tile's outline and pins, but not its obstructions (corrected in runs/bcu_top-route-6.rst). The machine was
loaded with other runs throughout (load average 17 to 20 on 15 cores), so the times below are long.

Floorplan and pins
------------------

The outline is 807.2 by 187.2 um (151,108 um2, under the 154,100 um2 goal; 822.8 by 189.9 um in the second
pass). The spine stays at 60 um, from the routing demand that ``doc/plan.rst`` derives.

The flow places the pins again after the first global placement. It keeps the sides and regions of
``pins.tcl``, but it had used the platform's M4 and M5, since the floorplan's layers were lost with
``FOOTPRINT_TCL``::

    place_pins -hor_layers M4 -ver_layers M5                                  (second pass)
    place_pins -hor_layers "M4 M6" -ver_layers M7 -min_distance 2 -min_distance_in_tracks

The top's ``IO_PLACER_H``, ``IO_PLACER_V`` and ``PLACE_PINS_ARGS`` now give the floorplan's layers. A first
attempt that set the constraints again in ``PRE_IO_PLACEMENT_TCL`` stopped with PPL-0104 (pins assigned to
multiple groups), since the database keeps them.

Placement
---------

The wire model is the one fitted to the extracted routed top of the second pass
(``scripts/calibrate_rc.tcl``, ``flow/bcu_top/rc_calibrated.tcl``): per layer for global routes, and for
placement estimates 23.9 ohm/um and 0.187 fF/um on signal nets (the platform gives 32.3 and 0.173) and
19.9 ohm/um and 0.170 fF/um on clock nets. Over the second pass's routed top, the calibrated per-layer values
brought the signal wires' capacitance from 145.9 pF to 157.6 pF against 158.5 pF extracted. On its global
routes, setup then read -73.0 ps at SS against -76.1 ps extracted (-193.0 ps with the platform's values).

Before legalization, ``flow/bcu_top/static_trees.tcl`` builds the static nets as buffer trees: the flow's
repair buffers come out, the sinks are split by recursive bisection into clusters of at most 24 pins within
40 um, with BUFx4 leaves, BUFx8 and BUFx12f above, and repeaters every 100 um at most. The scan enable and
``test_mode`` trees are dont_touch, and the resets stay free for the hold repair. On the placed top of the
second pass the scan enable's worst slew fell from 310.2 to 150.5 ps at SS and its depth from 31 to 8::

    Static tree scan_en: 7933 sinks, 194 buffers removed, 393 added in 4 levels and 19 as repeaters, depth 8
    Static trees: dont_touch on 427 nets and 425 buffers

Global placement took 39 minutes (16.5 in the second pass, on a machine less loaded). The placed top passed
the flow's checks in both modes: setup +91.1 ps at SS, hold -6.5 ps at FF with ideal clocks, 5,578 um2 of
cells.

Tree step
---------

Five changes, each from a finding of the second pass:

* Leaf buffers far from their registers move to the registers' centre. The builder clusters only nets of 200
  sinks or more, and its legalization had left leaf buffers 50 to 96 um from their registers, with up to
  141 ps of clock slew at TT once routed. Thirteen moved, and legalized within 4 to 44 um of their farthest
  register::

      Leaf clkbuf_3_7_0_clk_registers_3 moved to its 13 registers: farthest 96.4 um, then 5.8 um from their centre
      Leaf clkbuf_3_7_0_clk_registers_3 legalized 6.1 um from its farthest register

* Each tile's clock pin gets its own BUFx12f. One buffer between a column's two pins, 60 um apart, gave them
  64 to 74 ps of slew once routed.
* The sink clusters of the builder are set to 20 sinks within 40 um.
* The scan chains are stitched again along the tree before the hold repair (``flow/common/scan_reorder.tcl``).
  Each chain follows the tree, latest nets first, a leaf net's flops together. Stitched by location, 4,420
  of the links joined flops on different branches, whose clocks share little of their paths, and the 5%
  derate on the rest costs about 20 ps of hold. After the reorder 175 links cross branches.
* The flow's mode times the resets from the mean clock arrival, as shift mode does, so that the repair pads
  the synchronizers' removal.

The groups of ``clk`` were balanced within 609.3 to 627.7 ps at SS and those of ``ring_clk`` within 561.0 to
579.6 ps (run 7: 612.2 to 630.6 ps). The repair inserted 1,816 hold buffers against 6,110 in run 7
(``make hold-classes``)::

    class                 buffers  endpoints
    scan input (SI)            58         51
    functional D             1737       1213
    other endpoint              0         97
    several classes            21          -
    total                    1816       1361

Run 7 had 3,426 on scan inputs, 1,885 on functional D pins and 799 on both. The flow's checks passed in both
modes. In the functional mode setup was -7.8 ps at SS (a clock gate's enable, ``estimate.gate.icg``, from
the stall tree) and hold +0.6 ps at FF. In the shift mode the removal of ``rst_n`` at the core reset
synchronizer passed (the shift mode's worst hold is +11.9 ps at SS and +1.1 ps at FF), where the second
pass's flow, run again on its own inputs, left -23.9 ps at SS.

=====================================  ==================  ==================
Figure, tree step                      Run 7 (second pass) Run 8 (third pass)
=====================================  ==================  ==================
Hold buffers                           6,110               1,816
of them on scan inputs                 3,426               58
Cell area                              6,677 um2           6,335 um2
``clk`` groups at SS                   612.2 to 630.6 ps   609.3 to 627.7 ps
Removal of ``rst_n``, shift, SS        -23.9 ps            at least +11.9 ps
=====================================  ==================  ==================

The stage failed twice before this run. The copies of the clock gates could not join the test enable's
dont_touch tree (ODB-0373), and the leaf move called a method that the database's box does not have.

Global routing
--------------

Global routing took 24 minutes and left 505 tracks of overflow, 425 of them on M6 around the spine's centre
(587 in the second pass, with 310 on M6)::

    M6             1953017        317621           16.26%             3 /  0 / 425
    Total         11578462       1684265           14.55%             6 /  0 / 505

The stage now balances the clock on the global routes before detailed routing. On them the groups of
``clk`` spread from 657.1 to 814.2 ps at SS, against 609.3 to 627.7 ps at the tree step, so the calibrated
wire model did not take away the spread. It comes from the routes themselves: on the second pass's routed
top about twenty clock nets ran 1.6 to 8.7 times their estimated length round the spine's centre (a trunk
tap 154 um for 74 um estimated), and no per-um model predicts a detour. Four rounds of the balance took the
groups within 26 ps, at about 260 ps more latency::

    clk clock balance round 0: 97 groups from 657.1 to 814.2 ps at SS, 565 buffers added
    clk clock balance round 3: 97 groups from 864.4 to 895.1 ps at SS, 60 buffers added
    Global route clk: 97 groups from 879.1 to 905.1 ps at SS after the balance
    Global route ring_clk: 116 groups from 661.9 to 682.6 ps at SS after the balance
    Global route slow: setup WNS -189.2 ps, TNS -4045.0 ps, hold WNS -71.4 ps
    Global route fast: setup WNS 118.7 ps, TNS 0.0 ps, hold WNS -85.0 ps

The balance first ran with every insertion timed on the global routes. Each ``insert_buffer`` then routed
its nets again at once (``updateDirtyRoutes``, a maze route in the congested centre), and after 28 minutes
the first round had not ended, so we stopped it. Each round now measures on the global routes and inserts on
placement estimates, and the new buffers get their sites and routes once a round. An earlier attempt
stopped with SIGFPE in the detailed placer's ``pointOffMacro``, called by ``insert_buffer`` before the placer
had run in the session; the stage now legalizes once, with every cell locked, before the balance. A rounded
buffer count also made the latest group move on by up to half a buffer in every round; the count is now the
whole buffers below the gap.

Setup at -189.2 ps on the global routes is as far out as the second pass's -193.0 ps. We took the routes to
detailed routing anyway, since this session had no time for another global route, and the ECO stage repairs
on extracted wires. With placement estimates over the balanced routes (which no longer show the detours), the
worst setup endpoints are the sequencer's bank state and the enables of clock gates (-68.9 ps), and the
worst hold the output pipeline's beat registers (-69.2 ps at FF).

The picture ``runs/pictures/bcu_top_pass2_trunk.png`` (``flow/common/picture.py`` on the second pass's final
DEF, clock trunk nets in red) shows where the detours are: the trunk leaves the spine's centre line and loops
round both SRAM pairs, over the tiles 3, 4, 11 and 12.

Detailed routing
----------------

Detailed routing ended clean after seven iterations, in 2 h 14 min with eight threads on the loaded machine
(84 minutes for the second pass's route 2), with 962,356 um of wire (951,247 um in route 2)::

    [INFO DRT-0199]   Number of violations = 18100.
    [INFO DRT-0199]   Number of violations = 1712.
    [INFO DRT-0199]   Number of violations = 692.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The top was routed on the tile's estimated LEF, whose obstructions start 1.057 um above the tile's lower
edge where the routed tile's start at 0.325 um; the top's sign-off DRC and LVS have to show whether any top
wire lies in that band (signoff/pending).

Routed and extracted
--------------------

We extracted the routed top (``flow/common/extract.tcl``) and timed it in the flow's mode on the extracted
parasitics at both corners, with the clock groups measured as the balance measures them::

    Routed slow: setup WNS -95.6 ps, TNS -1215.0 ps, hold WNS -85.9 ps
    Routed fast: setup WNS 187.6 ps, TNS 0.0 ps, hold WNS -94.4 ps
    Routed clk: 97 groups from 819.8 to 875.1 ps at SS
    Routed ring_clk: 116 groups from 612.3 to 653.1 ps at SS

Balanced on the global routes, the groups of ``clk`` spread over 55 ps once routed, against 172 ps in the
second pass (584.9 to 756.7 ps), which balanced only after routing. That is still over the port skew bar,
so the ECO's balance has a trim of about 55 ps left, not the 180 ps of the second pass. The worst setup
endpoints are the spine registers beside tiles 0 and 15 at the ends of the spine (``term_last``,
``term_first``, ``v_valid``, -95.6 ps) and ``sequencer.ack`` (-80.7 ps). The worst hold is on
``quarter[2].registers.factor`` (-94.4 ps at FF). The electrical check's view shows slew up to 722.7 ps on
placement buffers (``place9702/A``).

=======================================  ====================  ====================
Figure, routed and extracted, flow mode  Route 2 (second)      Route 3 (third)
=======================================  ====================  ====================
``clk`` groups at SS                     584.9 to 756.7 ps     819.8 to 875.1 ps
``ring_clk`` groups at SS                n/a                   612.3 to 653.1 ps
Setup at SS                              -76.1 ps              -95.6 ps
Hold at FF                               -83.7 ps              -94.4 ps
Wire                                     951,247 um            962,356 um
=======================================  ====================  ====================

The scan shift simulation passed on the tile of the third pass and the top after its tree step, with the
chains ordered along the tree (every chain, 622 s). Its first try stopped in Verilator, since the static
trees had given 480 nets the name of a buffer; the static trees now name their nets apart, and the
simulation ran on a copy with those nets renamed.

Not run in this pass yet: the top's ECO rounds, its finish, its whole sign-off, flat timing and its final
checks.
