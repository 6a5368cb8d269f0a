Incremental ECO routing, trial 1
================================

The first ECO round of the second pass spent 99 minutes in detailed routing for about 6,500 nets without
wires, as long as the first routing. We looked into why, and tried to route only those nets. Nothing of this
trial is in the flow: it did not reach a clean result.

Why the router is slow
----------------------

From the router's source and a profile of the running router: on a routed database its iterations 0 to 2
already rip up only the nets without wires. But iteration 0 visits every worker on the die, and so does
iteration 1, since a worker with no marker counts as having one in the first two iterations. Almost all of
the time goes to setting up each worker and checking its shapes, not to routing. That is why iterations 0
and 1 of the second pass's ECO took 45 minutes each and iteration 2 five. Pin access costs 6 to 7 minutes at
four threads however few pins are left out.

What was tried
--------------

A second session on a copy of the repaired database held every routed net as special wiring, except the nets
with M1 or M2 shapes or V1 or V2 vias within 50 nm of a changed cell. It ran the router step by step with
larger workers in the first two iterations, and gave the routed wires back to the first session, which left
every other wire as it was. The encoding of the wires was checked on all 48,297 nets of the reference
database, with no difference. The runs were on ``5_4_eco_flow_unrouted.odb`` of the second pass at four
threads, on a loaded machine:

==========================================  ==========  ============  ============  ==========================
Run                                         Pin access  Iteration 0   Iteration 1   Markers after each
==========================================  ==========  ============  ============  ==========================
Slow way (eight threads)                    3:17        44:56         44:16         12164, 743, 550, 7, 0
Movable nets at M1 and V1 (1,597 nets)      6:28        32:48         37:18         3993, 1039, 506, 305, 289
Movable nets at M1, M2, V1, V2 (5,636)      6:08        32:43         not run       5009
==========================================  ==========  ============  ============  ==========================

The first variant stalled on 230 M2 shorts at new cells' pins and was stopped after iteration 4, at about 6
CPU hours against 12 for the slow way. The second ran only its iteration 0. Smaller workers, larger workers
and routing windows round the changed nets gave no gain, since about 90% of the cells lie in such windows.

Open
----

A round in minutes needs at most about 100 markers after iteration 0, after which the router works on
markers only, or a change to the router. Not run: the second variant to the end, a DRC check and sign-off's
routing check on its result.
