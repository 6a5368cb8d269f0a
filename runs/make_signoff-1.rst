make signoff from a clean checkout, run 1
=========================================

``make signoff`` rebuilds both levels from empty folders and then runs sign-off on each level and the
project's own checks. Until this run it had never been started. It ran in a fresh clone of the repository,
under ``/var/cache`` so that its build could outlive a session, with eight threads::

    git clone <repository> rebuild && cd rebuild && make signoff NUM_CORES=8

The build order
---------------

Before the run, ``signoff-build`` built the tile to GDS, wrote its views, and only then built the top on them.
That is not how the signed-off top was made. The top was placed on the placed tile's estimated views, and its
tree step and routing ran on the tile's tree-step views, side by side with the tile's own routing (runs/bcu_top-route-5.rst).
Only its ECO rounds read the routed tile's views. ``scripts/build_levels.sh`` (commit bb21d36) now follows
that order:

1. The tile's placement, then its estimated views.
2. The tile's tree step, side by side with the top's synthesis, floorplan and placement.
3. The estimated views of the tile's tree step.
4. The tile's routing, ECO and finish, side by side with the top's tree step, global and detailed routing.
5. The routed tile's views, then the top's ECO rounds and its finish.

The flow's stage rules list the Liberty files, and the tile's views are among them. So after step 3 the top's
stages run through the flow's ``do-`` targets and through this project's own rules, which name only the
database before them. Otherwise the flow would start the top again from synthesis. The script skips a step
whose output exists, so ``make signoff-continue`` can pick up a build that stopped at its first missing stage.
Its record then has to say which stages it did not run again.

First try: commit bb21d36
-------------------------

The tile's placement took 12 minutes, and its estimated views one minute. Its stage databases match the
signed-off tile's: the flow's metrics print the same database hash for global placement (``32fa8a9e80ceff6e0ddb``)
and detailed placement (``3fe46603ec949d5340a5``). Its synthesis netlist is byte-identical too.

The top's detailed placement stopped::

    Total Placement Failures:          1
    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire13983
    [ERROR DPL-0036] Detailed placement failed.

``wire13983`` is a BUFx16f that the placement repair put on ``scan_in_chain_4`` at (33.8, 4.9) um, inside
``slot[0]`` (10.0 to 103.2 um by 1.5 to 63.6 um). The legalizer's default reach is 500 sites by 100 rows
(27 um), which is less than half a tile. The signed-off top's placement also moved a cell 49.2 um, so it got
through with nothing to spare. The top's placement cannot repeat the signed-off one anyway. The estimated views
come from ``flow/common/views.tcl``, and its arcs changed after that placement (runs/views-1.rst,
runs/views-2.rst). The first differing database is therefore the top's synthesis, whose hash follows the
tile's LEF and Liberty. A clean build makes a new top, and that top has to pass the ECO rounds and sign-off on its own.

The fix (commit 99b5d32) gives the top's legalizer a reach of 50 by 40 um (``DETAIL_PLACEMENT_ARGS``). On
the stopped database it legalized every cell. The average displacement was 0.2 um and the largest was 49.2 um,
the same as in the signed-off top. ``make signoff`` then ran its other steps on the missing databases, and
each failed as it should. The run was stopped there and its clone was deleted.

Second try: commit 99b5d32
--------------------------

A new clone of commit 99b5d32, built from empty folders with ``make signoff NUM_CORES=8``. It started
at 17:44 UTC. The top's sign-off was running with ``--release`` beside it on the signed-off databases
(below), so the stages ran slower than they would alone.

The tile repeats the signed-off tile stage by stage. Its placement and tree-step figures are those of
``bcu_tile place 3`` and ``cts 3``: +73.4 ps setup and +6.6 ps hold after placement, and +49.1 ps and +7.8 ps
after the tree step. Its placement database has the same hash. Its detailed routing reported the same
marker counts after its first iterations (6,176, then 824).

The top is new. It was placed and its tree built on the tile's estimated views as they are written now. It
came out ahead of the signed-off top at each stage the run reached. The figures are the project's checks, in
the functional mode:

==========================  ==========================  ==========================
Stage                       Signed-off top              This run
==========================  ==========================  ==========================
Placement, setup SS         +91.1 ps                    +115.9 ps
Placement, hold FF          -6.5 ps                     -4.9 ps
Tree step, setup SS         -7.8 ps                     +23.6 ps
Tree step, hold FF          +0.6 ps                     +6.4 ps
Global routing, setup SS    -189.2 ps                   -75.7 ps
Global routing, hold FF     -85.0 ps                    -63.4 ps
Global routing, overflow    505                         473
==========================  ==========================  ==========================

The signed-off top's figures come from runs/bcu_top-route-5.rst. Global routing's overflow was left to
detailed routing, as in the signed-off top.

The top's detailed routing ended clean in five iterations (18,536, 1,634, 686, 5 and 0 markers) in 1 h 41 min.
The signed-off top's took 2 h 14 min (18,100, 1,712, 692, 14 and 0 markers). The top then waited for the
routed tile's views.

The tile's routing, ECO stage, finish and checks took 3 h 30 min, of which detailed routing took 3 h 12 min
(6,176, 824, 612, 94, 33, 22, 15, 14, 14, 1 and 0 markers, the signed-off tile's sequence). The rebuilt tile is
the signed-off tile:

==========================  ==================================================================
File                        Against the signed-off tile
==========================  ==================================================================
``5_2_route.odb``           byte-identical
``5_route.odb``             byte-identical (after the ECO stage)
``6_final.odb``             byte-identical
``6_final.def``             byte-identical
``6_final.v``               byte-identical
``6_final.spef``            identical but for the ``*DATE`` line
``6_final.gds``             identical layout (klayout's ``LayoutDiff``); the library's dates differ
Views: SS, TT and FF        byte-identical Liberty, LEF and netlist in ``build/views``
==========================  ==================================================================

The top's ECO rounds therefore read the very views that the signed-off top was timed with. They started at
22:11 UTC.

The tile's sign-off with the release bars ran in the clone beside the top's ECO rounds, with
``signoff run signoff/bcu_tile.toml --release -j 4`` (runs/bcu_tile-release-1.txt). It ended
``SIGNOFF PASS bcu_tile: 27 passed`` in 37 minutes. Lock was N/A, because the clone has no locked files beside
it, as in CI. So the tile level is signed off, with the release bars, from a clean checkout of 99b5d32. The top
level is not.

At 23:30 UTC the top's first ECO round was running, and the session's end stopped the run there, in that
round's detailed routing.

Continuation: ``make signoff-continue``
---------------------------------------

The run went on in the same clone, still at commit 99b5d32, from 23:55 UTC with::

    make signoff-continue NUM_CORES=14

``scripts/build_levels.sh`` skipped every step whose output was there: the tile's placement, tree step,
routing, finish and views, and the top's placement, tree step, global and detailed routing. Those stages
were not run again. The stopped first ECO round had left its extraction and unrouted database but no
``5_4_eco_flow.odb``, so its rule ran again from the start. The ECO rounds run at 14 threads where the stages
before them ran at eight, since the other runs of the machine had ended. A rebuild at another thread count
may route differently.

The tile's other steps of ``make signoff`` do not depend on the top, so they ran beside the ECO rounds in the
same clone, each as its own make target or command (runs/bcu_tile-signoff-4.txt):

==========================================  ==========  =========================================================
Step                                        Time        Result
==========================================  ==========  =========================================================
``signoff run signoff/bcu_tile.toml -j 2``  65 min      SIGNOFF PASS, 27 passed (the make step runs it without
(``signoff-tile``)                                      ``-j``)
``signoff-floorplan-tile``                  under 1 min 28 passed, 0 failed
``final-check-tile``                        3 min       19 passed, 0 failed
``signoff-four-state``                      1 min       3 of 3 scenarios pass
``signoff-mutant-proof``                    1 min       the survivor equivalent, the broken port differs
==========================================  ==========  =========================================================

The third round shared the machine with a CI run on a clean clone (37 min, 13 of 13 steps passed). The top's ECO rounds, with the ECO's own timing after each round's routing on the extracted wires (functional
mode, SS setup and hold, FF hold):

=========  =========  ===========================  ==========================  ============  ============
Round      Time       Markers by iteration         Setup SS / hold SS / FF     Nets routed   Notes
=========  =========  ===========================  ==========================  ============  ============
flow 1     69 min     9,934, 589, 424, 48, 30,     -99.1 / -37.2 / -32.8 ps    5,313         detailed
                      30, 12, 12, 12, 11, 4, 4, 0                                            routing 60 min
flow 2     56 min     1,691, 100, 79, 1, 1, 0      -69.0 / -40.3 / -25.0 ps    1,210
flow 3     70 min     4,033, 137, 70, 1, 1, 0      -50.9 / +4.8 / -1.7 ps      329
flow 4     59 min     1,503, 131, 105, 1, 0        -56.0 / +8.2 / -3.2 ps      1,442
flow 5     54 min     1,037, 48, 18, 1, 1, 0       -34.0 / +8.1 / -3.2 ps      109
shift      3 min      no routing                   shift mode: +773.8 / +4.1 /  none
                                                   +3.1 ps
=========  =========  ===========================  ==========================  ============  ============

The signed-off top left its first round at -48.4 ps of setup with hold at FF at -4.6 ps after a second try
of that round, and five more rounds closed it (runs/bcu_top-route-6.rst to runs/bcu_top-route-9.rst).
The first round's worst setup path runs from the stall tree's ``group_stall[0]``, clocked from the east
trunk, to ``slot[0].port.v_valid`` at the west end (-99.1 ps at SS), with 24 BUFx2 cells of the clock
balance on its launch clock. The worst hold path at FF runs from ``slot[7].port.result[22]`` to
``output_pipeline.beat[246]`` (-32.8 ps). The later rounds repair on these extracted wires.

The second round's repair met setup at +29.0 ps and hold at +5.0 ps on its estimates for the new wires, and
the same setup path came back at -69.0 ps once routed. On that path the wire from ``load_slew19218`` to
``_41900_`` (an OA21x2 with 0.9 fF of load) adds about 160 ps, and the launch register's clock arrives
121.9 ps after the capture register's (880.6 against 758.7 ps at SS), each behind its chain of clock balance
buffers. The worst hold path at FF moved to ``output_buffer.slot[1].data[328]`` to
``output_pipeline.beat[229]`` (-25.0 ps).

After the third round the worst setup path still starts at the stall tree's ``group_stall[0]``, now to
``slot[15].port.term_last`` (-50.9 ps), and hold is nearly met (-1.7 ps at FF).

After the fourth round it runs from the same register to ``sequencer.ready_const`` (-56.0 ps). Each round's
repair met setup on its estimates (+25.1 ps in the third, +28.9 ps in the fourth) and the routed wires took
it back. We read the fourth round's database (``openroad -python``, the instances' locations and the routed
length of their output nets) along the path:

=====================  =================  ===============  ==================================================
Driver                 Location (um)      Routed length    Loads
=====================  =================  ===============  ==================================================
``load_slew15734``     726.5, 79.7        133 um           clock gate enables of slots 6 and 7, the path on
``place12385``         636.2, 78.8        112 um           ``_33371_`` at 557.3, 111.5
``_33371_``            557.3, 111.5       106 um           ``place12261`` at 462.0, 113.1
``place12260``         459.1, 113.9       117 um           ``load_slew19218`` at 393.8, 114.2
``load_slew19218``     393.8, 114.2       237 um           two loads beside it, ``_33496_`` at x = 339.4 and
                                                           three OA21x2 at x = 289.0 to 289.5
=====================  =================  ===============  ==================================================

The stall tree's register ``group_stall[0]`` sits at the east end, on the east trunk's register group, and
its signal crosses about 440 um of the die westwards in one cycle. Its last net, ``load_slew19218``'s at the
spine's centre (x = 403.6 um is the die's middle), is routed 237 um long for loads within 105 um of its
driver in x, and adds about 190 to 220 ps before the far loads. The placement estimate, which the repair
uses for the nets that it makes or changes, sees no such detour. The launch register's clock also arrives
121.9 ps after the capture registers' at SS. The repair fixes the worst endpoint on estimates and the next
one of the same net then fails. A repair that times the nets it touches on their global routes (which show
the detour round the spine's centre) before detailed routing, or a split of the detoured nets where they are
routed, as the fifth round does for slow wires, is the fix that these figures point to.

The fifth round's split of slow wires (``slew_split.tcl``) reached that net, since its far loads were over the
320 ps slew limit on the routed wire (396.4 to 396.8 ps at the three OA21x2, 367.5 ps at ``_33496_``), and
setup came to -34.0 ps on the same path to ``sequencer.ready_const``. The worst hold path at FF,
``output_pipeline.beat[468]`` to ``output_buffer.slot[0].data[468]``, stayed at -3.2 ps. The shift-mode round
found nothing to mend (+773.8 ps setup, +4.1 ps and +3.1 ps hold at SS and FF in the shift mode) and routed
nothing. The sixth round started at 05:06 UTC. This record was written while it ran; the session's end
stops the run in it, and ``make signoff-continue`` picks it up there.

Stage times
-----------

Wall times at eight threads, from the logs of the build behind the signed-off databases and from this
run:

=========================================  ============================  ============================
Stage                                      Signed-off databases          This run
=========================================  ============================  ============================
Tile synthesis to placement                10 min (stages alone)         16 min, with its checks
Tile tree step, with its checks            18 min (tree step alone)      23 min
Top synthesis to placement, with checks    (logs overwritten)            34 min
Top tree step, with its checks             9 min (tree step alone)       12 min
Top global routing                         24 min                        27 min
Tile detailed routing                      4 h 17 min                    3 h 12 min
Top detailed routing                       2 h 14 min                    1 h 41 min
Top ECO round in the flow's mode (six)     1 h 10 min to 1 h 40 min      54 to 70 min (first five, 14 threads)
Top ECO round in shift mode                2 min                         3 min
Top finish and GDS                         about 30 min                  not reached
Tile sign-off, whole                       41 min at three threads       37 min at four threads
Top sign-off, whole                        92 min at six threads         not reached
=========================================  ============================  ============================

The stage times of the signed-off databases come from the flow's logs in the working build. Their sign-off times come from the release runs below, and 64 minutes of the top's went to DRC. Those runs shared
the machine with other runs, and so did this one: the top's sign-off ran beside it with ``--release`` for its
first two hours. In this run the tile was routed and its views written 4 h 25 min after the start. The
top's ECO rounds, its finish, and sign-off with the project's checks come after that, which gives a whole run of about 14 to 16 hours.

Where the time goes
-------------------

* **The tile's detailed routing.** Iterations 0 to 3 took 1 h 50 min in the signed-off build and about 1 h 20 min in
  this run, ending on 94 markers. Iterations 4 to 10 then took 2 h 28 min in the signed-off build, and about
  1 h 50 min in this run, to bring 33 markers down to 0. Their
  CPU time about equals their wall time, so they ran on almost one thread. The router's report after
  iteration 5 (``5_route_drc.rpt-5.rpt``) puts all 22 of its markers within 9 by 4 um, at x = 47.5 to 55.9 um and
  y = 7.2 to 10.9 um. Thirteen of them involve the gated ring-clock nets of the correction words
  (``clknet_0_ring_node.correction_word[*].word_clk``) on M2 and M3. One worker over that spot holds up every
  iteration. Spreading those clock gates and their registers in the tile's placement is the fix that the
  report points to. It would change the signed-off tile, so it has not been tried.
* **The top's ECO rounds.** Each round's detailed routing goes over the whole die in its first two iterations,
  however few nets it changes (runs/eco_route-1.rst). The six flow-mode rounds of the signed-off top each
  mended what the round before had left on routed wires. This run's top leaves global routing ahead of the
  signed-off one (above), and may need fewer rounds; the run will show that.
* **Sign-off.** DRC takes 64 of the top's 92 minutes. It can run beside the tile's sign-off, but not before the
  top is finished.

Release bars on the signed-off databases
----------------------------------------

``signoff run --release`` applies the release bars. It is a whole run, since it refuses ``--only``. We ran it
on the signed-off databases of the third pass, which come from the working build and not from a clean checkout.
This shows that nothing beyond sign-off's own checks stands open. It is not a release run, because it was not
made from a clean checkout of a release commit:

=========  =============================================  ====================================================
Level      Run                                            Verdict
=========  =============================================  ====================================================
Tile       ``signoff run signoff/bcu_tile.toml             SIGNOFF PASS, 28 passed
           --release -j 3``, 41 min
Top        ``signoff run signoff/bcu_top.toml              SIGNOFF PASS, 30 passed (DRC the last, at 5,522 s)
           --release -j 6``, 92 min
=========  =============================================  ====================================================

The excerpts are runs/bcu_tile-release-probe-1.txt and runs/bcu_top-release-probe-1.txt. The project's own
rows in ``signoff/pending`` carry no sign-off key, and the release bars did not fail on them.
