Top, third pass: fourth and fifth ECO rounds
============================================

Both rounds run on the routed top of the third round (runs/bcu_top-route-7.rst), in the flow's mode, with
eight threads, and time the tiles by their new Liberty views (runs/views-1.rst).

Fourth round
------------

On the new views the third round's database read, before any edit::

    ECO slow: setup WNS -30.9 ps, TNS -30.9 ps, hold WNS -15.2 ps
    ECO fast: setup WNS 161.0 ps, TNS 0.0 ps, hold WNS -12.1 ps

The setup miss is ``scan_in[8]`` to ``output_buffer.slot[2].data[408]`` SI. Its wire runs 805 um from the
port buffer at the south-west corner to the output buffer's east end, and repair_design had buffered it every
130 to 155 um for slew, with two more buffers side by side at the first of them from the third round. Stages
of 100 to 180 ps each took 750 ps of the 900 ps that the port budget leaves. ``scan_in_unbuffer.tcl`` takes
the seven buffers off by odb ahead of the incremental global routing (``remove_buffers`` stopped in it with
GRT-0703, the merged net's guides missing the far pin), and ``eco_round4.tcl`` puts 13 BUFx6f repeaters on
the straight line, one every 58 um, ahead of the repair. The hold misses are at the tiles' inputs, from the
spine's port registers and the scan inputs, which the old views had passed.

The repair met setup at +25.8 ps and hold at +8.0 ps (the round's margins) on estimated wires. Hold took
636 endpoints and about 690 buffers, almost all in front of the tiles' ``term_*`` and ``scan_in`` pins. The
legaliser moved the new cells by 45.7 um at most, and 1,390 nets were routed again::

    [INFO DRT-0199]   Number of violations = 1438.        iterations 0 to 3: 1438, 93, 67, 0
    [INFO DRT-0267] cpu time = 08:17:54, elapsed time = 01:06:35
    ECO slow: setup WNS 11.8 ps, TNS 0.0 ps, hold WNS 2.9 ps     routed and extracted
    ECO fast: setup WNS 176.7 ps, TNS 0.0 ps, hold WNS 3.7 ps

The worst setup endpoint is now ``out_valid`` (+11.8 ps, in the output port budget); ``scan_in[8]`` is not
among the ten worst (over +49 ps). The shift round read setup +781.3 ps and hold +23.3 ps at SS and +3.5 ps
at FF, and repaired nothing. The tile master stage, finish and GDS followed.

===================================  ===============  ===============  ===============
Flow mode, ECO's extraction          Third round,     Fourth round,    Fourth round,
                                     old views        new views        routed
===================================  ===============  ===============  ===============
setup WNS at SS                      -30.5 ps         -30.9 ps         +11.8 ps
hold WNS at SS                       +3.1 ps          -15.2 ps         +2.9 ps
hold WNS at FF                       -1.6 ps          -12.1 ps         +3.7 ps
routing markers                      0                n/a              0
wire                                 965,543 um       n/a              965,675 um
===================================  ===============  ===============  ===============

Sign-off of the fourth round's top
----------------------------------

The whole sign-off run on this final top (``--record -j 8``) passed lock, size, placement, structure,
design, grid, equivalence, parasitics, corners, crossings, macros, bench, coverage, power, RTL, LVS,
constrained, clocks, exceptions, SDC, drop, routing and mutants. Slack passed in both modes at every corner
(setup +32.3 ps at SS in the functional mode, hold +2.9 ps at SS and +3.7 ps at FF), and the pending rows of
the earlier misses failed as empty (``nothing fails under the pending row bcu_top:slack``, the same for
``bcu_top:macros``, now that the tile master stage gives the tiles their final LEF). It failed on slew::

    fail slew/func/SS: 12 pins over; worst place10039/A 0.4104 ns (at most 0.32), place9549/A 0.3938 ns
    fail slew/func/TT: 8 pins over; worst place9549/A 0.3855 ns, broadcast_root.gate.icg_c2/SE 0.3774 ns
    fail slew/func/FF: 15 pins over; worst place9549/A 0.3816 ns, broadcast_root.gate.icg_c2/SE 0.3756 ns

We stopped the run in its DRC, after 52 minutes, to give the cores to the fifth round; DRC and gate-level
simulation did not finish, and nothing was recorded. ``make final-check-top`` passed 29 of 29, the
gate-level scan shift passed every chain, and the views of the top were written from it.

The round's repair_design had found 37 pins over 288 ps and met them on estimated wires. Each of the pins
above lies at the far end of a long net that detours round the tiles once routed, so its estimate was short.
This is the third round in a row whose slew repair held on estimates and missed on the routed wires.

The slack above is on the tile views that still carried the inputs' 5 fF (runs/views-1.rst). Without it,
the same top reads hold -6.2 ps at FF (TNS -56.3 ps) on 15 tile inputs, in a probe on its extraction.

Fifth round
-----------

``slew_split.tcl`` reads the slew of every pin on the fourth round's extraction, with the limit lowered to
288 ps for that report alone, and splits each slow wire where it is routed: a BUFx6f half-way between the
driver and the slow loads takes them and any load within 15 um of them, and a driver that is itself slow
hands its loads to a BUFx12f beside it. Output ports are left to the chip, whose load the SDC's 5 fF only
stands for. On the views with the 5 fF it found 62 nets with slow loads and 18 slow drivers, slot 8's ring
inputs the worst at 433.8 ps (the views give the tiles' pins no slew limit, so sign-off did not list them).
We stopped that try in its detailed routing and ran the round again on the corrected views, where the tiles'
inputs no longer weigh 5 fF each: 30 nets with slow loads and 2 slow drivers (32 buffers). repair_design
then found 23 more pins over 288 ps on the estimates of the new wires (14 buffers), and the hold repair met
409 endpoints at 8 ps, with ``slot[12].tile/term_factor[6]`` at -6.2 ps the worst. 874 nets were routed
again, at 12 threads.

::

    [INFO DRT-0199]   Number of violations = 1348.        iterations 0 to 5: 1348, 66, 59, 6, 5, 5, then 0
    [INFO DRT-0267] cpu time = 09:38:59, elapsed time = 00:56:49
    ECO slow: setup WNS 27.6 ps, TNS 0.0 ps, hold WNS 2.7 ps     routed and extracted
    ECO fast: setup WNS 181.9 ps, TNS 0.0 ps, hold WNS 2.1 ps

It routed clean (964,317 um of wire). The hook leaves the design-wide slew limit that it set for its report
at 320 ps, which puts the output ports under a limit that Liberty does not give them; the round's
repair_design therefore also saw the scan outputs, and left them as they were. On the round's extraction, in
the functional mode, two pins were still over the limit: ``quarter[0].registers.factor[90]`` D at 323.4 ps
and ``slot[3].port.gate.icg_c2`` SE at 320.5 ps. The shift round found nothing to repair.

Slew without routing
--------------------

``slew_vt.tcl`` runs after the tile master stage on ``5_route.odb``, extracts it, and gives the driver of
each pin over 98% of the limit its SLVT flavour, which has the same footprint and pins, so no wire changes::

    slew_vt slow: setup WNS 27.6 ps, hold WNS 2.7 ps, 2 pins over the slew limit
    slew_vt: place10326 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, for quarter[0].registers.factor[90]$_DFF_P_/D at 323.42 ps
    slew_vt: load_slew19167 BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, for slot[3].port.gate.icg_c2/SE at 320.54 ps
    slew_vt slow: setup WNS 27.6 ps, hold WNS 2.7 ps, 0 pins over the slew limit

Its first try counted five scan outputs (327.6 to 365.8 ps) as misses once its report had set the design-wide
limit, and stopped; it now lifts that limit again after the report. The script stops if a swap leaves a
timing miss or a pin over the limit.

Its second try extracted the database itself and then wrote it, and extraction drops the router's patches
from the database (the reason why ``extract.tcl`` writes its copy first). The whole sign-off run on that final
top passed slack (setup +31.0 ps at SS, hold +2.7 ps at SS and +2.1 ps at FF in both modes), electrical (worst
slew 318.3 ps at ``slot[3].port.gate.icg_c2`` SE at SS), macros, clocks and 16 other checks, but LVS found the
patches missing::

    fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 22.794 66.375 um,
    on M2 at 799.134 70.317 um, on M2 at 152.754 72.243 um, on M2 at 659.496 78.957 um, ... and 6 more

We stopped that run. The stage now takes its parasitics from ``extract.tcl`` in a session of its own, and
writes the database that it read.

===================================  ===============  ===============  ===============
Flow mode, ECO's extraction          Fourth round,     Fifth round,     After the
                                     routed           routed           SLVT swaps
===================================  ===============  ===============  ===============
views                                inputs 5 fF      corrected        corrected
setup WNS at SS                      +11.8 ps         +27.6 ps         +27.6 ps
hold WNS at SS                       +2.9 ps          +2.7 ps          +2.7 ps
hold WNS at FF                       +3.7 ps          +2.1 ps          +2.1 ps
pins over 320 ps (functional)        20               2                0
wire                                 965,675 um       964,317 um       964,317 um
===================================  ===============  ===============  ===============

Final top
---------

The stage's third try wrote ``5_route.odb`` with both swaps and the router's patches, and finish and GDS
followed. On that final top:

* the whole sign-off run (runs/bcu_top-signoff-5.txt) gives SIGNOFF PASS, 29 checks passed and 5 not applicable, in 66 min at 10 threads: setup +31.0 ps and
  hold +2.7 ps at SS, hold +2.1 ps at FF in both modes, worst slew 318.3 ps, port skew 33.4 ps, clock-pin
  slew 58.9 ps, DRC 0, LVS, drop 1.57% (10.97 mV), power 131.84 mW; its figures are in runs/signoff.csv;
* ``make final-check-top`` passes 29 of 29 and the floorplan check 144 of 144, its chain trace now through
  the routed hold buffers; the gate-level scan shift shifts every chain of the tile and the top;
* flat timing of the whole unit (``make flat-timing``, 83 passed, 2 failed) meets setup (+19.4 ps at SS,
  +223.7 ps at FF in the functional mode) and hold at SS (+2.7 ps), and every one of the 2,716 boundary nets
  carries both levels' wire. It misses hold at FF by 3.5 ps (TNS -41.2 ps) in both modes, on the tiles'
  ``result`` outputs into the spine's port registers of slots 5, 7 and 9, which the views pass by 8.2 ps
  and more. Each copy's accumulate loop reads +353.6 ps, each copy's SLVT share 13.5%, and the top's 5.5%
  (2,384 of 43,251 cells).

=========================================  ==================  ==================
Whole unit, functional mode                Top on the views    Flat timing
=========================================  ==================  ==================
setup WNS at SS                            +31.0 ps            +19.4 ps
hold WNS at SS                             +2.7 ps             +2.7 ps
hold WNS at FF                             +2.1 ps             -3.5 ps
``slot[5].port.result[15]`` hold at FF     +8.2 ps             -3.5 ps
=========================================  ==================  ==================

The flat misses need a hold buffer each on the top's side of the tiles' result nets, and so another
routing round, about an hour at this pass's stage times, which this pass did not run.
