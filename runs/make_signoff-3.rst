Rebuild of both levels on the fixed ring entry, run 3
=====================================================

No database of run 2 (runs/make_signoff-2.rst) survived, since the machine was replaced before its ECO rounds
ended. Both levels were built again from empty folders in a fresh clone under ``/var/cache``, in the two lanes
of ``scripts/build_levels.sh`` as separate shell jobs, with the tile at eight threads and the top at seven, as
in run 2. The clone started on commit 5a58a1d. The top's global routing stage ran with the repair of commit
fe7cb45 applied to that clone (``flow/bcu_top/global_route.tcl`` and ``flow/bcu_top/config.mk`` as committed
there), and its ECO rounds with the chain of commit 545abfb.

Tile
----

The tile's placement took 12 minutes and its tree step 17, from 02:06 UTC. Its routing, ECO stage and
finish took 3 h 0 min (02:39 to 05:39 UTC) and its views were written at 05:41 UTC. The project's checks of
its final database read the signed-off tile's figures: +43.0 ps of setup and +17.8 ps of hold at SS, +8.4
ps of hold at FF. The make processes of its ECO stage and views started after the clone had taken commits
545abfb and 4177f7e, which change no tile input but the Makefile's view copy (split into ``tile-copy-views``).

Tile release
------------

``scripts/tile_release.py pack`` wrote this tile into ``release/bcu_tile`` (commit 0e345cb, 27 MB
gzip-compressed: database, GDS, DEF, routed and synthesized netlists, SPEF, SDC, LEF and the views at SS, TT
and FF), with the fingerprint of the tile's inputs, which was the same in the clone and in the working
checkout. In a fresh clone of that commit, ``check`` passed; with one line added to
``flow/bcu_tile/pins.tcl`` it failed and named that file; ``unpack`` wrote the 11 files in 2 s, the
database equal to the clone's by SHA-256; with the LEF's archive replaced by one of an altered LEF, ``unpack``
stopped on that file's SHA-256; ``make tile-from-release`` then wrote the views into ``build/views``.

Top up to global routing
------------------------

The top's synthesis and placement took 31 minutes and its tree step 11, and both read as in run 2: +122.2 ps
of setup at SS and -12.9 ps of hold at FF after placement, -7.3 ps and +4.5 ps after the tree step, in the
project's checks of the functional mode.

The global routing stage now repairs timing on the global routes before detailed routing (commit fe7cb45).
In run 2 the global routes read -84.5 ps of setup at SS and the routed top -110.8 ps at the start of its first
ECO round, and each ECO round's repair, timed on placement estimates for the wires that it made, gave back
part of its gain once they were routed. Each pass of the new repair writes the global routes' parasitics out,
reads them back over placement estimates, repairs, legalizes the new and resized cells only, and lets the
incremental global routing route the changed nets, which the next pass times on their global routes. The
nets that a pass makes or changes are timed at SS on twice the fit's resistance per um.

The first try stopped in the first pass's setup repair with ODB-0373 (a move on a net of the static
test-mode tree of the output port's reset synchronizer, which the placement builds dont_touch). The stage now
opens those 399 nets for the repair, as the ECO rounds do. The second try took 27 minutes:

==============================================  ===================  ==================  ===========
Global routes, functional mode with scan free    Setup SS (TNS)       Hold FF             Cells
==============================================  ===================  ==================  ===========
after the clock balance, before the repair       -84.5 ps (-743.2)    -42.9 ps
pass 1, after repair_design and repair_timing    -163.0 ps (-344.4)   +5.0 ps             +1,778
  (its own nets on the doubled resistance)
pass 2, on the routed global routes              +14.9 ps (0)         -2.9 ps
end of the stage, after pass 2                   +14.9 ps (0)         -2.9 ps             +16
==============================================  ===================  ==================  ===========

The first pass's repair_design mended 131 slew misses with 138 buffers, its setup repair left 32 endpoints
short on its estimates, and its hold repair added 1,620 buffers for 1,289 endpoints. Its -163.0 ps are the
doubled resistance's reading of its own new nets; routed globally they read +14.9 ps. The stage ends with
one pin over the 320 ps slew limit (place11431/A, 445.2 ps), since the second pass runs no repair_design; the
first ECO round repairs slew. The stage's last congestion report lists 129 gcells over capacity, with 130
tracks of overflow in all, which it leaves to detailed routing. Detailed routing started at 04:02 UTC.

Detailed routing ended clean in seven iterations (18,323, 1,733, 733, 24, 6, 6 and 0 markers) at 05:46 UTC,
1 h 39 min at seven threads.

ECO rounds
----------

The first round started at 05:46 UTC at 14 threads, with the chain of commit 4177f7e: one round in the flow's
mode that takes the measured edits before its repair (``eco_pre_grt.tcl``, ``eco_split.tcl``), then the shift
round. On the extraction of the routed top it read -0.0 ps of setup (TNS 0) and -13.5 ps of hold at SS and
-8.7 ps of hold at FF, where run 2's routed top read -110.8 ps, -24.5 ps and -31.8 ps. Before the repair:

* ``tile_abstract.tcl`` brought the tile's abstract up to its final LEF (9 obstructions added, 218 pins agree,
  32 top nets to route again);
* ``clock_slew.tcl`` copied 7 clock leaf buffers and sized up the four SRAM clock heads (11 nets over 50 ps);
* the clock balance lined the 95 groups of clk up within 18.2 ps (799.3 to 817.5 ps at SS) and the 116 of
  ring_clk within 18.4 ps;
* ``slew_split.tcl`` put 214 buffers on 170 nets and 44 drivers within 10% of the slew limit;
* ``wire_split.tcl`` found one path within the 25 ps margin and no wire over 35 ps on it, so it split none.

After these edits setup read +26.0 ps and hold -14.1 ps at SS and -13.8 ps at FF. The repair then left
3,366 nets to route again.

Its detailed routing ended clean in seven iterations (10,237, 371, 237, 35, 1, 1 and 0 markers). Two leaf nets
of the clock-pin slew copies were left without wires, as in the second round of the RTL before the change,
and were made again and routed once more from global routing.

On the new extraction the first round read +20.5 ps of setup at SS, and hold -11.8 ps at SS and -21.0 ps at
FF. Its repair had found no setup miss and 1,122 hold endpoints, and the last row of its hold repair read
+8.0 ps on its estimates (RSZ-0032 reports 91 hold buffers). The worst hold ends at FF were
``output_pipeline.beat`` registers fed from the tiles' result outputs (-21.0 ps at ``beat[438]`` from
``slot[13].port.result[22]``). Their capture clocks run through ``clock_rebalance`` buffers that this round's
clock balance made, and through a leaf buffer (``clkbuf_4_5_0_clk_gated_20_c7``, 60.2 ps for 13 loads) whose
routed wires the repair had timed as estimates. The round took 86 minutes.

The shift round (07:12 to 07:53 UTC) read -10.2 ps of hold at FF in the shift mode, put in 3 hold buffers,
and ended at +4.2 ps. Its routing was restarted once by DRT-1231 (a pin without access point,
``slot[4].port.term_factor[28]$_DFF_P_/SE``). The tile masters and the extraction followed. ``slew_vt.tcl``
then stopped. Four pins were over the 320 ps slew limit at SS. It swapped ``place9743`` to SLVT for
``slew_split_11620906/A`` (367.7 ps), but ``wire15514/A`` (362.9 ps) is driven by ``wire18867``, already an
SLVT BUFx24, 198 um away. These four pins lie behind the first round's own slew splits. Its repair_design had
counted them (RSZ-0034) and changed nothing, since it times them on the extraction.

The session ended there. At the start of the next session the clone and its databases were still in place.

Second round in the flow's mode, for hold
-----------------------------------------

Commit a35aeef adds a second round in the flow's mode (``5_4_eco_hold``) between the first round and the
shift round. It changes no clock net, runs the slew and wire splits again on the routed wires, and repairs
with a 12 ps hold margin and a 15 ps setup margin. It ran on the first round's database from 19:34 UTC at 14
threads:

* ``slew_split.tcl`` put 15 buffers on the 15 nets with loads within 10% of the limit, the four over it
  among them. ``wire_split.tcl`` found no path within 15 ps of setup.
* The hold repair found 1,065 endpoints and its last row read +12.0 ps on its estimates. Setup needed no
  repair. 2,312 nets were left to route again.
* Detailed routing stopped twice on a pin without access points (DRT-1231): first on
  ``slot[4].port.term_factor[28]$_DFF_P_/SE``, as in the shift round before, then in the second iteration on
  ``slot[14].port.term_residue[5]$_DFF_P_/SI``. Each time that pin's net lost its wires and routing started
  again. The third try went 1,794, 404, 396, 291 and 288 markers, and then stayed at 288 for its last 60
  iterations, each under a second (231 shorts, 139 of them on M2, spread over the die). The routing ran
  from 19:40 to 21:19 UTC. The round did not check the markers, so it went on: fill, its database and a new
  extraction, which read +22.8 ps of setup and +15.2 ps of hold at SS, and +6.5 ps of hold at FF.

The shift round then found nothing to repair, and the finish had started when the markers were found in the
round's report. The finish and the sign-off lane were stopped there.

The ECO stage (``flow/common/eco.tcl``) now reads the marker report of its last detailed routing. The signal
nets named in any marker lose their wires and are routed again from incremental global routing, at most
twice. A round that still has markers after that stops; that stop has not fired in any run yet, so it has
not been seen to work. The round was taken up again from its routed
database (``ECO_RESUME=1``). The first try stopped on ODB-0370, because a net's first pin belonged to a
dont_touch repeater of a static tree. The script now lifts the instance's dont_touch around the reconnection,
as it already did for the net. On the second try it found the 288 markers on 340 signal nets and routed them
again:

==========================  ==========  ==============
Iteration                   Markers     Time at 14 threads
==========================  ==========  ==============
0 (over the whole die)      1,821       22 min 54 s
1 (over the whole die)      43          23 min 4 s
2                           13          42 s
3                           2           26 s
4                           2           under 1 min
5                           0           under 1 min
==========================  ==========  ==============

The marker report of that routing (``5_4_eco_drc_markers1.rpt``) holds no marker, and the round wrote its
database at 22:25 UTC, 53 minutes after it was taken up again. Its new extraction read +27.0 ps of setup and
+14.7 ps of hold at SS, and +214.3 ps of setup and +6.5 ps of hold at FF, in the flow's mode.

A finish of the wrong database
------------------------------

The lane that had been stopped at 21:27 UTC had already written ``5_route.odb`` from the shift round on the
round's first database, the one with the 288 markers. The lane script skips a stage whose output exists, so
after the resumed round it skipped the shift round, the tile masters and the SLVT swap, and finished,
signed off and checked that stale ``5_route.odb`` from 22:26 UTC on. That sign-off passed every check
(SIGNOFF PASS, 29 passed, with setup +22.6 ps and hold +6.5 ps). Its routing check, which runs the router's
checker afresh on the database's wires, found 0 rule violations and 0 shorts, so the 288 markers of the
round's own report did not show there; why they did not is not settled. That database is not one that the
committed flow makes, since ``eco.tcl`` now routes the marked nets again, so the run stands for no database of
record. Its outputs, logs, reports and the sign-off's report and routing folder were set aside, and the
stages from the shift round on were run again from the marker-free database.

Shift round, tile masters and SLVT swap, again
----------------------------------------------

From 02:44 UTC of the next session, at 14 threads, on the resumed round's database. The shift round's
extraction read +716.4 ps of setup and +30.6 ps of hold at SS, +851.9 ps of setup and +8.9 ps of hold at FF,
in the shift mode, so it repaired nothing and left the routing as it was. ``tile_master.tcl`` and the
extraction followed, and ``slew_vt.tcl`` found no pin over the 320 ps slew limit at either corner
(setup +23.6 ps and hold +14.7 ps at SS, hold +6.5 ps at FF in the flow's mode); it names the four
``scan_out`` ports over 317 ps and leaves ports as they are. The three stages took 4 minutes, and the finish
and GDS followed.

Finish, sign-off and the project's checks
-----------------------------------------

The finish, GDS and the flow's checks of the final top in both modes (``make top-check-final``) took 17
minutes and passed. From 03:05 UTC the top's sign-off ran at eight jobs with ``--record`` beside the
project's own checks of the top, as separate shell jobs in the clone; the locked files were made reachable
from the clone first, so its lock check compared them. Results (runs/bcu_top-signoff-7.txt):

* ``signoff run signoff/bcu_top.toml``: SIGNOFF PASS, 29 checks passed (lock among them), not applicable
  frozen, antenna, rebuilt, faults and record (``--record`` wrote the figures into runs/signoff.csv). Setup
  +23.7 ps at SS, +148.0 ps at TT and +213.9 ps at FF in the functional mode, on the tiles' Liberty views;
  hold +14.7 ps at SS and +6.5 ps at FF in both modes; port skew of clk 29.0 to 34.1 ps against 50 ps;
  clock-pin slew 57.4 ps at TT against 60 ps; worst slew 291.3 ps at SS against 320 ps; drop 1.56% of VDD
  (10.9 mV) at the assumed bumps; 131.5 mW at TT; routing with 0 rule violations, opens or shorts; the DRC
  deck on 308 of the die's 1,539 windows, as the tool samples them. It took 68 minutes.
* ``make final-check-top``: 34 passed, 0 failed, with the five reset hold-off items (``ring_rst_n`` to the
  entry node's frame valid bit within 501.2 ps and to its 65 write gates within 725.1 ps at SS) and the
  SLVT share 6.6% outside the tiles.
* ``make flat-timing``: 85 passed, 0 failed. Functional mode: setup +8.1 ps and hold +14.7 ps at SS, setup
  +203.4 ps and hold +6.5 ps at FF. Shift mode: setup +716.4 ps and +851.9 ps, hold +14.7 ps and +6.5 ps. The
  worst hold path across a tile boundary reads +10.1 ps (shift mode at FF), and the worst flat setup path is
  the one that sign-off's views read at +23.7 ps (``out_ready`` to an output buffer's entry gate), which flat
  timing reads 15.6 ps lower. The two path reports differ only in the reference of ``out_ready``'s input
  delay: the SDC counts port delays from the register clock pin at the mean arrival of the clock
  (``at_mean_arrival``), and flat timing, which sees the tiles' registers too, takes
  ``slot[9].tile/accumulate.accumulator[27]$_DFF_P_/CLK`` at 827.3 ps where sign-off takes
  ``input_register.write_data[249]$_DFF_P_/CLK`` at 811.7 ps at SS; the cells, wires and capture clock of
  the path read the same in both. It took 37 minutes.
* ``make signoff-floorplan-top``: 144 passed, 0 failed. ``make signoff-scan-shift``: every chain of the tile
  and of the top shifts through at gate level (76 chains at the top).

The tile's make signoff steps had passed in the same clone before (runs/bcu_tile-signoff-5.txt). So every
step of make signoff passed in run 3, but as separate shell jobs over two sessions, with the flow changed
while it ran. It is not a run of ``make signoff`` as one command on one commit.

Afterwards, ``signoff run --release`` ran at both levels on these databases in the clone, at seven jobs each
side by side: the tile passed with 28 checks and the top with 30, lock and record among them
(runs/bcu_tile-release-probe-2.txt, runs/bcu_top-release-probe-2.txt). They make no release, since run 3 is
not a ``make signoff`` of one commit.
