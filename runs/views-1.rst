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
3. **Parasitics at the boundary (flat timing).** In flat timing each net that crosses a tile's edge carries
   only the top's part of its wire: the INVx1 that drives ``term_factor[2]`` sees 0.5 fF there against
   5.8 fF on the view (the tile's own part of the net), and is 10.5 ps faster. The tile's SPEF, read for the
   copy after the top's, leaves such nets as they are, in either order. So flat timing reads these paths
   too fast, which is pessimistic for hold at the tile's inputs.

Fix
---

The views are written from the SDC without any driving cell (``HANDOFF_VIEWS`` in both levels' SDCs), and
``views.tcl`` adds the on-chip variation that flat timing applies inside the level to each setup and hold
constraint. A hold constraint v on a clock with largest insertion delay C in the view takes 0.05 (2C - v),
a setup constraint 0.05 (v + 2C) (the derivation is in the script). Using the largest insertion keeps both on
the safe side. The script stops on a view without a clock insertion delay, or with a constraint that is not
scalar; both were seen to stop it on altered copies of the FF view.

=======================================  ==========  ==========  ===================
``term_factor[2]`` hold at FF, fall      Old view    New view    Flat (third pass)
=======================================  ==========  ==========  ===================
view's hold constraint                   91.4 ps     107.7 ps    n/a
tile's own part, from flat timing        n/a         n/a         about 104 ps
path slack at FF                         passed      -11.0 ps    -18.3 ps
path slack at SS                         n/a         +19.5 ps    +4.9 ps
=======================================  ==========  ==========  ===================

Timed on the new views, the third pass's final top reads hold -11.4 ps at FF (TNS -313.8 ps) and -14.8 ps
at SS, most of it at the tiles' inputs from the spine's port registers, which the fourth ECO round repairs
(runs/bcu_top-route-8.rst).

Left open
---------

Flat timing's boundary nets (cause 3) keep flat timing from agreeing with the views: on the tiles' outputs
it reads hold at SS 6.0 ps on ``slot[4].port.result[18]``, where the views read 30.9 ps, and setup on
``slot[0].tile/stall_q`` 135.7 ps against 78.7 ps. Until each boundary net carries both parts of its wire,
the agreement is not measured, and the remaining difference at the tiles' outputs is not explained.
