Cell count and the tile count
=============================

We counted the cells of each level at its first synthesis on ASAP7 (``make tile-synth``, ``make top-synth``,
Yosys with LVT and SLVT, as in ``synth_stat.txt``), and set ``NUM_TILES`` from them to come nearest the
planned 385,000 cells of the whole unit.

===================================  ==============  ==============
Level                                First synthesis Second synthesis
===================================  ==============  ==============
``bcu_tile``                         22,204          23,181
``bcu_top`` (tiles and SRAMs as
hardened cells, counted once each)   26,732          27,493
===================================  ==============  ==============

================  =====================  ======================
``NUM_TILES``     Whole unit, first      Whole unit, second
================  =====================  ======================
14                337,588                352,027
15                359,792                375,208
16                381,996                398,389
================  =====================  ======================

At the first synthesis 16 tiles come nearest 385,000 (3,004 cells under it), so ``NUM_TILES`` stays at 16,
as planned. The second synthesis of the tile kept its prefix adders whole for timing (runs/bcu_tile-place-1.rst),
which added 977 cells a tile. With those counts 15 tiles would lie 9,792 cells under the plan and 16 tiles
13,389 over it, so the choice is close. We keep 16, because the throughput scales with the tile count and the
cell count of the routed tile is not known yet.

The top's own logic is about 26,700 cells against the requirements' 17,000 and the review's 25,000, with the
flops of the reciprocal table, the broadcast and output pipelines and the output buffer. Both are within the
specification's ceilings (46,000 for a tile, 34,000 for the top).
