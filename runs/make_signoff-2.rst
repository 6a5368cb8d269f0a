Rebuild of both levels on the fixed ring entry, run 2
=====================================================

The ring entry change (commit 0513fa0, runs/bench-5.rst) touches only the top's RTL, so the top needs a new
layout. No database survived from earlier runs on this machine, so both levels were built again from empty
folders, in a fresh clone under ``/var/cache``, in the order of ``scripts/build_levels.sh``. The two lanes of
that script ran as separate shell jobs that call the same make targets and skip the same outputs. The tile
lane started at once, on commit 79daa16, since nothing that the tile reads had changed. The top lane waited
for the fix and ran on the commits named below. The tile ran at eight threads and the top at seven, so the
two lanes together use the machine's 15 cores.

Tile
----

The tile repeats the signed-off tile stage by stage, as in runs/make_signoff-1.rst:

=====================  ==================  ==================
Stage                  Setup SS / hold FF  Time
=====================  ==================  ==================
placement              +73.4 / +6.6 ps     14 min
tree step              +49.1 / +7.8 ps     22 min
=====================  ==================  ==================

These are the figures of ``bcu_tile place 3`` and ``cts 3``. Its routing, ECO stage and finish took 3 h 48 min (20:10 to 23:59
UTC), and its routed checks read the signed-off tile's figures: +43.0 ps of setup and +17.8 ps of hold at SS,
+8.4 ps of hold at FF. Its views were written at 00:01 UTC.

Top
---

The top was synthesized, placed and given its tree on the tile's estimated views, as before. Its placement
took 33 minutes at seven threads. The project's checks in the functional mode:

=====================  ==================  ==================  ===================
Stage                  Setup SS            Hold FF             Commit of the flow
=====================  ==================  ==================  ===================
placement              +122.2 ps           -12.9 ps            0513fa0
tree step              -7.3 ps             +4.5 ps             7ca3ada
=====================  ==================  ==================  ===================

The shift mode had +721.6 and +720.3 ps of setup at SS and +5.0 and +4.4 ps of hold at FF after these
stages. The previous clean-checkout top read +115.9 and +23.6 ps of setup at the same stages.

The tree step stopped twice before it ran through:

* On commit 0513fa0 the legalization in the top's own tree-step script, after its ``repair_design`` and
  ``repair_timing``, stopped on one buffer (``DPL-0036`` on ``wire15527``). That call had the legalizer's
  default reach of 500 sites by 100 rows (27 um), where the placement's legalizer has 50 by 40 um for
  buffers that the repair puts over a tile. The earlier clean build got through this step with the same
  script, so its buffers happened to land within reach.
* Commit 67534c2 gave that call the placement's reach through ``DETAIL_PLACEMENT_ARGS``, which the flow does
  not set in the tree step, and the stage stopped on the missing variable. Commit 7ca3ada writes the reach
  out, and the step then took 12 minutes.

Its global routing took 33 minutes and ended with 541 tracks of overflow, left to detailed routing as in
the earlier builds. On the global routes setup reads -84.5 ps at SS (TNS -707.3 ps) and hold -22.6 ps at SS
and -42.9 ps at FF, against -75.7 ps of setup, -63.4 ps of hold at FF and 473 tracks of overflow in the
previous clean-checkout top. Detailed routing started at 21:32 UTC.
Detailed routing ended clean in five iterations (18,142, 1,493, 704, 5 and 0 markers) at 23:35 UTC, 2 h 3 min
at seven threads.

ECO rounds
----------

The rounds started at 00:01 UTC on the routed tile's views, at 14 threads, with the Makefile's chain of
commit 7ca3ada. The first round read -110.8 ps of setup (TNS -1,511.7 ps) and -24.5 ps of hold at SS and
-31.8 ps of hold at FF on the extracted wires, against -99.1, -37.2 and -32.8 ps in the previous
clean-checkout top. Its repair left 3,343 nets to route again, which routed to 0 markers. On the new extraction it ends at
-98.0 ps of setup (TNS -1,162.1 ps) and +5.7 ps of hold at SS and -6.3 ps of hold at FF, in about 70 minutes.
The later rounds, the top's finish, its sign-off, the final check and flat timing have not run yet.

