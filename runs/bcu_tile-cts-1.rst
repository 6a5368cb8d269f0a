Tile clock tree, run 1 (stopped)
================================

We tried ``make tile-cts`` on the placed tile of run 2 to measure the growth of the area after the tree.
The run did not finish.

The first attempt crashed as soon as the flow read the SDC again after the tree::

    source .../flow/bcu_tile/cts.tcl
    Signal 11 received
     2# sta::VertexInEdgeIterator::VertexInEdgeIterator(sta::Vertex*, sta::Graph const*)
     4# sta::Sta::delaysInvalidFromFanin(sta::Port const*)

The SDC set the load with ``[get_ports *]``, which after the power grid also finds VDD and VSS. They have
no timing vertex, and OpenROAD crashes on them once the timing graph exists. The load now goes on
``[concat [all_inputs] [all_outputs]]``, and the SDC reads again cleanly on the placed tile.

In the second attempt the tree was built (BUFx24 at root and sinks, two to three buffers deep) and the
repair found no setup violation, but hold repair stalled. It started at 1,299 endpoints and reached the
input registers' last 5.5 ps within 80 iterations, then added about one buffer an iteration for 600 more
without any gain, and we stopped it::

    [INFO RSZ-0046] Found 1299 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -26.287 | -1458.512 | residue[1]$_DFF_P_/D
           80 |       0 |     149 |            0 |    +0.3% |  -5.505 | -190.921 | residue[1]$_DFF_P_/D
          660 |       0 |     737 |            0 |    +1.6% |  -5.505 | -154.268 | residue[1]$_DFF_P_/D

The figures include the flow's hold margin of 12 ps. The input registers are clocked through the pin clock
gate, later than the tree's mean arrival, from which the input's minimum delay of 0 counts. Area after the
tree and before repair was ``Design area 3274 um^2 57% utilization``.

Open: why the repair stops gaining on the term inputs, and whether a smaller hold margin or a delay cell
placed by hand at those inputs ends it.
