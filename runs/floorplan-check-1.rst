Floorplan check, first runs
===========================

``flow/checks/floorplan_check.py`` holds a placed level to the plan's floorplan and scan targets: outline,
utilization, pin edges and layers, the clock pins' place, the supply straps' layer, the flow's top routing
layer, macro orientation and halos, channels between tiles, and every scan chain from its input to its output
(at most 1,000 flops, one clock, no synchronizer's first stage at its end, every scan flop on a chain).
At the top a chain through a tile is followed from the tile's scan input to its scan output, and the tile's
own chains are checked at the tile.

On the placed tile (bcu_tile place 2) all 27 items passed::

    pass  outline 95.1 x 63.5 um, aspect 1.50 in [1.45, 1.55]
    pass  utilization 55.0% in [50.0, 62.0] at place
    pass  chain 2: 570 flops from scan_in to scan_out
    floorplan bcu_tile: 27 passed, 0 failed

We ran it once on a bad input, the tile's floorplan database before the chains are stitched, and it failed as
it should::

    FAIL  chain 0: 0 flops from scan_in to scan_out
    FAIL  every scan flop on a chain (1890 left out)
    floorplan bcu_tile: 18 passed, 9 failed

On the placed top (bcu_top place 2) it passed 143 items and failed the outline, a real miss that follows the
tile's size (runs/bcu_top-place-2.rst)::

    FAIL  outline 822.8 x 181.9 um near 750 x 167 um
    floorplan bcu_top: 143 passed, 1 failed

At placement the tile's utilization is held between 50% and 62%, since the core is sized for 62% after the
clock tree and repair. The final bound (60% to 64%) is applied only to a routed tile, which does not exist yet.

Chains on a routed level
------------------------

On the routed tile the chain trace stopped after 196 flops of chain 0 and left 179 scan flops off the chains,
while the gate-level scan shift simulation shifted every chain. The trace followed a flop's output into the
first single-input cell on the net, and on a routed level that is often a functional inverter rather than
the hold buffer in front of the next scan input, so it gave up there. It now tries each such cell in turn.
On the tile's final database of the third pass (``bcu_tile route 2``)::

    pass  chain 0: 375 flops from scan_in to scan_out
    pass  every scan flop on a chain (0 left out)
    floorplan bcu_tile: 28 passed, 0 failed

On a copy of that database with the input of one hold buffer cut (``hold2785``, in front of
``accumulate.accumulator[0]``), it fails as it should::

    FAIL  chain 1: 53 flops from scan_in to scan_out
    FAIL  every scan flop on a chain (322 left out)
    floorplan bcu_tile: 26 passed, 2 failed
