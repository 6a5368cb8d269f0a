The top's sixth ECO round: hold at the tiles' result outputs
=============================================================

Flat timing of the fifth round's final top missed hold by 3.5 ps at FF (TNS -41.2 ps) on paths from the
tiles' ``result`` outputs into the spine's port registers of slots 5, 7 and 9, which the top's sign-off
passed on the tile's views (runs/bcu_top-route-8.rst). The cause was in the views' clock-to-output arcs
(runs/views-2.rst); on the corrected views the same top reads hold -4.4 ps at FF on
``slot[5].port.result[15]`` (28 endpoints, TNS -67.3 ps) in sign-off's timing group.

The round
---------

``5_4_eco_flow6`` (Makefile) runs on the shift round's routed database in the flow's mode, with the
fifth round's settings (setup margin 25 ps, hold margin 8 ps, slew margin 10%, ``repair_design`` on the
extracted wires) and no edits of its own, at twelve threads (``make NUM_CORES=12``). Lines from its log
(``5_4_eco_flow6.log``):

::

    ECO slow: setup WNS 27.6 ps, TNS 0.0 ps, hold WNS 2.7 ps
    ECO fast: setup WNS 181.9 ps, TNS 0.0 ps, hold WNS -4.4 ps
    [INFO RSZ-0046] Found 229 endpoints with hold violations.
        final |       0 |      29 |            0 |    +0.0% |   8.006 |   0.000 | output_buffer.slot[1].data[218]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 29 hold buffers.
    ECO: 489 nets to route again, 0 of them around resized or moved cells
    [INFO DRT-0199]   Number of violations = 547.
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 10:04:47, elapsed time = 00:56:07, memory = 18569.88 (MB), peak = 23150.93 (MB)
    ECO slow: setup WNS 29.7 ps, TNS 0.0 ps, hold WNS 9.0 ps
    ECO fast: setup WNS 184.0 ps, TNS 0.0 ps, hold WNS 3.6 ps

The 229 endpoints are those under the 8 ps margin; 29 hold buffers took them all to +8.0 ps on estimated
wires. Detailed routing took 56 minutes for 489 nets, its first iteration 28 minutes, as in the earlier
rounds (bcu_eco_route_time stays open). Once routed and extracted, hold at FF reads +3.6 ps and setup at SS
+29.7 ps in the flow's mode.

The stages after it (``5_route.odb``: the tile master, a separate extraction, the SLVT swaps) ran as
before. The swaps took two drivers to their SLVT flavour:

::

    slew_vt: place10326 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, for quarter[0].registers.factor[90]$_DFF_P_/D at 323.43 ps
    slew_vt: load_slew19167 BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, for slot[3].port.gate.icg_c2/SE at 320.59 ps
    slew_vt slow: setup WNS 29.7 ps, hold WNS 9.0 ps, 0 pins over the slew limit
    slew_vt fast: setup WNS 184.0 ps, hold WNS 3.6 ps, 0 pins over the slew limit

It left five ``scan_out`` ports over the limit in the flow's mode (365.08 ps worst, ``scan_out[56]``),
since a port has no driver of its own to swap; sign-off times those ports with its own load and driver.

A rebuild started and stopped
-----------------------------

The first ``make top-orfs-finish`` after the round began again at synthesis: the flow's stage rules list
the Liberty files among their inputs, and the tile's new views were newer than every stage. It was stopped
in global placement, after it had rewritten the top's files from ``1_1`` to ``3_2``. The rewritten
``1_2_yosys.v``, the netlist that sign-off reads, is byte for byte the one of the second pass and of the
clean-checkout CI run; the rewritten floorplan and placement files are not read by any later stage of this
top. The files' dates were set back behind the stages after them, and the finish and GDS steps ran by the
flow's ``do-finish`` and ``do-gds`` targets, which read ``5_route.odb`` alone.

Final top
---------

Flat timing of the whole unit (``make flat-timing`` on the final tile and the sixth round's final top):

=========================================  ===================  ===================
Whole unit, functional mode                Fifth round's top    Sixth round's top
=========================================  ===================  ===================
setup WNS at SS                            +19.4 ps             +19.6 ps
hold WNS at SS                             +2.7 ps              +9.0 ps
setup WNS at FF                            +223.7 ps            +223.4 ps
hold WNS at FF                             -3.5 ps              +3.6 ps
worst hold path across a tile boundary     -3.5 ps              +7.0 ps
=========================================  ===================  ===================

The worst hold path across a tile boundary at FF is now ``slot[5].tile/correct.result[14]`` to
``slot[5].port.result[14]`` at +7.0 ps. Each copy's accumulate loop reads +353.6 ps at SS, each copy's SLVT
share 13.5%, and the top's 5.5% (2,384 of 43,489 cells).
