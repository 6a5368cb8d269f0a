The tile's timing views against flat timing
============================================

Flat timing of the third pass's final pair (runs/bcu_top-route-7.rst) read hold at FF -18.3 ps on
``slot[11].port.term_factor[2]`` to ``slot[11].tile/factor[2]``, where the top's sign-off, which times the
tiles by their Liberty views, passed the same path. We took the path apart in both analyses and in the
tile alone (probes on the final databases of commit c8323a3; the views are written by
``flow/common/views.tcl``, one corner a session).

Causes
------

The views leave out part of what flat timing sees, in three ways.

1. **The input's driving cell.** ``write_timing_model`` takes an input's constraints from paths that start
   at the port with its input delay and driving cell, so the SDC's ``BUFx4`` on every data input went into
   each setup and hold constraint. Written without it, the hold constraint of ``term_factor[2]`` at FF went
   from 81.2 / 91.4 ps (rise / fall) to 88.5 / 98.9 ps. The clock ports were already undriven in the views
   for the same reason.
2. **On-chip variation.** ``write_timing_model`` leaves the derates out. The view written with the 5%
   derates, with none, and with early and late swapped is the same to the last digit. Flat timing derates
   the tile's own capture clock late and its data early for hold, about 131 ps and 30 ps at FF on this
   path. The level above derates the view's clock-to-output arcs as cell delays, which covers them, but
   nothing derates a constraint.
3. **The input's load.** ``write_timing_model`` adds the SDC's load on an input (``set_load 5``) to the
   pin's capacitance: ``term_factor[2]`` read 5.82 fF on the view against 0.82 fF of wire and pin inside the
   tile, and the tile's clock pins 13.58 fF against 8.58 fF. The top's drivers into the tiles therefore saw
   5 fF too much: the INVx1 in front of ``term_factor[2]`` took 16.8 ps at FF on the view and 6.3 ps in flat
   timing, which made hold at the tiles' inputs look better on the views.

Fix
---

The views are written from the SDC without a driving cell or a load on any input (``HANDOFF_VIEWS`` in both
levels' SDCs; outputs keep their 5 fF, which the arcs' load tables take out again), and ``views.tcl`` adds
the on-chip variation that flat timing applies inside the level to each setup and hold constraint. A hold
constraint v on a clock with largest insertion delay C in the view takes 0.05 (2C - v), a setup constraint
0.05 (v + 2C) (the derivation is in the script). Using the largest insertion keeps both on the safe side.
The script stops on a view without a clock insertion delay, or with a constraint that is not scalar; both
were seen to stop it on altered copies of the FF view. Without the input loads the view's constraints are
the same to the digit, and only the pin capacitances change.

=======================================  ==========  ==========  ===================
``term_factor[2]`` hold at FF, fall      Old view    New view    Flat (third pass)
=======================================  ==========  ==========  ===================
view's hold constraint                   91.4 ps     107.7 ps    n/a
tile's own part, from flat timing        n/a         n/a         about 104 ps
path slack at FF                         passed      -11.0 ps    -18.3 ps
path slack at SS                         n/a         +19.5 ps    +4.9 ps
=======================================  ==========  ==========  ===================

Timed on the views with the driving cells out and the variation in (the inputs' 5 fF still in), the third
pass's final top reads hold -11.4 ps at FF (TNS -313.8 ps) and -14.8 ps at SS, most of it at the tiles'
inputs from the spine's port registers. The fourth ECO round repaired those to +8 ps on these views
(runs/bcu_top-route-8.rst). With the inputs' 5 fF taken out as well, the fourth round's final top reads
hold -6.2 ps at FF (TNS -56.3 ps) on 15 tile inputs of slots 3, 4, 11, 12 and 14, and +2.9 ps at SS; the
fifth round repairs on those views.

Flat timing
-----------

Flat timing joins both levels' parts of each net across a tile's edge: the top's SPEF is read first, and
each copy's port net is added to the top's net at the pin's node. An early probe that timed the design
between the two reads saw only the top's part, since OpenSTA keeps a driver's reduced model once made.
Flat timing did drop the coupling capacitance on the copies' port nodes (up to 0.135 fF a net on 928 of the
2,707 boundary nets) until the copies were read with ``-keep_capacitive_coupling``. A new item compares, for
every boundary net, the wire capacitance that flat timing annotates with the sum of both SPEFs' parts
(``scripts/boundary_caps.py``) and requires each load to be joined to its driver. It passes on the third
pass's final pair (2,707 nets, largest difference 0.0000 fF) and fails on a tile SPEF with one boundary
net's part taken out (2,691 of 2,707), on the copies read without the coupling (1,779 of 2,707), and on the
copies read ahead of the top (0 of 2,707).

On the third pass's final pair, flat timing with the coupling kept reads hold -18.3 ps at FF (TNS -851.3 ps)
in the functional mode, as before. How closely the corrected views agree with it is measured on the final
top (runs/bcu_top-route-8.rst). On the tiles' outputs the views with the 5 fF did not agree: hold at SS on ``slot[4].port.result[18]`` reads
+6.0 ps flat and +30.9 ps on the views, setup on ``slot[0].tile/stall_q`` +135.7 ps flat and +78.7 ps on
the views. The cause of that difference is not traced.
