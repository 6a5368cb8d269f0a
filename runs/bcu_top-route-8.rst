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

The whole sign-off run on this final top (``--record -j 8``) passed slack in both modes at every corner, with
the pending rows of the earlier misses then failing as empty (``nothing fails under the pending row
bcu_top:slack``, the same for ``bcu_top:macros``, whose tile master stage now gives the tiles their final
LEF). It failed on slew alone::

    fail slew/func/SS: 12 pins over; worst place10039/A 0.4104 ns (at most 0.32), place9549/A 0.3938 ns
    fail slew/func/TT: 8 pins over; worst place9549/A 0.3855 ns, broadcast_root.gate.icg_c2/SE 0.3774 ns
    fail slew/func/FF: 15 pins over; worst place9549/A 0.3816 ns, broadcast_root.gate.icg_c2/SE 0.3756 ns

The round's repair_design had found 37 pins over 288 ps and met them on estimated wires. Each of the pins
above lies at the far end of a long net that detours round the tiles once routed, so its estimate was short.
This is the third round in a row whose slew repair held on estimates and missed on the routed wires.

Fifth round
-----------

``slew_split.tcl`` reads the slew of every pin on the fourth round's extraction, with the limit lowered to
288 ps for that report alone, and splits each slow wire where it is routed: a BUFx6f half-way between the
driver and the slow loads takes them and any load within 15 um of them, and a driver that is itself slow
hands its loads to a BUFx12f beside it. It found 62 nets with slow loads and 18 slow drivers (80 buffers);
slots 8's ring inputs, on the longest ring wire, were the worst at 433.8 ps, which sign-off did not list
since the tile's views give their pins no slew limit. Output ports are left to the chip, whose load the
SDC's 5 fF only stands for. repair_design then found 55 more pins over 288 ps on the estimates of the new
wires (70 buffers), and the hold repair added 8 buffers. 190 nets were routed again.
