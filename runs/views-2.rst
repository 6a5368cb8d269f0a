The tile's clock-to-output arcs against flat timing
====================================================

After the first correction of the views (runs/views-1.rst), flat timing of the fifth ECO round's final pair
still read hold -3.5 ps at FF on ``slot[5].tile/result[15]`` to ``slot[5].port.result[15]$_DFF_P_/D``, where
the top's sign-off on the views read +8.2 ps (runs/bcu_top-route-8.rst). Probes on the final tile
(``6_final.odb`` and its SPEF, the session that ``flow/common/views.tcl`` sets up, the fast corner alone)
took the tile's part of that path apart.

Cause
-----

``write_timing_model`` writes each clocked output's arc from the latest arrival at the pin, for hold as for
setup (the OpenSTA source takes the maximum for clock-to-output arcs). Within one corner the earliest
arrival comes sooner: with the derates off, ``result[15]`` rises at 161.98 ps at the earliest and 169.03 ps
at the latest at FF. The library's pin capacitances differ between the early and the late analysis (the
``clk`` port's net reads 7.45 fF early and 8.57 fF late), so the clock path reaches the launching register
at 110.59 ps early and 115.66 ps late, and the register and the output buffer add the rest.

The arc's value at the port's own load (5.075 fF at the output buffer) also sits above the latest arrival:
176.5 ps at 5.76 fF and about 175.6 ps at 5.075 fF, against 169.03 ps. Why the tool's table sits 6.6 ps
above its own latest arrival at FF, and about 13 ps at SS, is not traced. Together the view read the arc
about 13.6 ps later than the earliest arrival, which is the gap between the views and flat timing at the
tile's outputs (about 12 ps at FF, runs/views-1.rst).

Fix
---

A Liberty view has one arc for both checks. ``views.tcl`` now sets each clock-to-output table after
``write_timing_model``: the fast view, where hold binds at the top, takes the earliest arrival, and the slow
and typical views, where setup binds, take the latest. Each table keeps the tool's slope along the load and
is shifted so that its value at the load that the tile's own timing sees (the output buffer's total load
with the SDC's 5 fF) equals that arrival, with the derates off, since the level above derates the arc as a
cell delay. The script stops when a view is not in ps and fF, when a clocked output's arc has no arrival,
when the launching clock is not the arc's related pin, when a table is not one row along the load, or when
the count of tables set differs from the count of timed output transitions. The first four were seen to
stop it on altered copies of the FF view (a 1 ns time unit, ``result[15]``'s arc put on ``ring_clk``, an arc
on a pin ``result[99]`` that the tile does not drive, a table with a second index); the unaltered copy
passed.

=================================  ==================  ==================
Shift of the tables at the load    FF (to earliest)    SS (to latest)
=================================  ==================  ==================
``ring_out_valid``                 10.5 to 10.7 ps     12.5 to 14.4 ps
``result``                         13.0 to 13.8 ps     11.8 to 14.0 ps
``ring_out_data``                  14.7 to 15.8 ps     11.8 to 14.2 ps
``scan_out``                       16.4 to 18.7 ps     12.0 to 15.8 ps
=================================  ==================  ==================

The typical view's largest shift is 10.17 ps. ``result[15]``'s rising arc at FF reads 162.0 ps at 5.075 fF.

The top on the new views
------------------------

``signoff run signoff/bcu_top.toml --only timing`` on the fifth round's final top (the layout of
runs/bcu_top-signoff-5.txt), with the new views:

==============================================  ==============  ==============  ================
Figure                                          Old views       New views       Flat timing
==============================================  ==============  ==============  ================
hold at FF, ``slot[5].port.result[15]``         +8.2 ps         -4.4 ps         -3.5 ps
hold at FF (worst in the top)                   +2.1 ps         -4.4 ps         -3.5 ps
hold at FF, endpoints that miss, TNS            0               28, -67.3 ps    TNS -41.2 ps
hold at SS (worst in the top)                   +2.7 ps         +2.7 ps         +2.7 ps
setup at SS (worst in the top)                  +31.0 ps        +31.0 ps        +19.4 ps
==============================================  ==============  ==============  ================

The flat run counts its misses as TNS only. The views now read hold at the tiles' outputs within 1 ps of flat timing on the worst path, and on the safe
side. At SS the views keep the latest arrival, so hold at SS at the tiles' outputs stays on the optimistic
side by the early-late spread there; flat timing covers it, and the integration notes say so. The sixth ECO
round repairs the top on these views (runs/bcu_top-route-9.rst).
