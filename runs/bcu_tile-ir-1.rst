Tile power grid, drop on the placed tile
========================================

We ran OpenROAD's static drop analysis on the placed tile of run 2 at the slow corner (0.63 V), with the
flow's default switching activity, which put the tile at 66.5 mW. The tile's M5 straps are its supply pins,
and the analysis fed the grid over all of them.

The first grid had the platform's strap pitch of 5.4 um, from an offset of 1.2 um, and left the last 5.3 um
of every row at the east edge beyond its last strap::

    Worstcase IR drop: 6.40e-02 V
    Percentage drop  : 10.17 %

The worst cells were all in that strip (x = 92.5 to 94 um). Inside the tile the worst was 23 mV (3.6%) at
the multipliers. We then laid the straps at 2.7 um, spread so that both ends of the core are covered::

    Worstcase IR drop: 1.25e-02 V
    Percentage drop  : 1.99 %

19,000 of the 23,500 cells then saw under 1 mV, and 260 cells over 6 mV (1%), all in the multipliers'
region. The grid as committed (run 4, the same pitch from a centred offset) gave 13.2 mV (2.09%) on VDD and
15.2 mV (2.41%) on VSS. The drop fell about in proportion to the pitch, not with its square, so the rails are not what
limits it, and a denser M5 alone will not reach 1% at this power.

Open: the tile's share is 1% of the supply. This analysis used the default activity and the database's
resistances, and sign-off takes the workload's activity at the typical corner and the kit's resistances.
The grid is to be judged again by sign-off's drop check on the routed tile before it is changed further.
