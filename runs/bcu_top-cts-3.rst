Top clock tree, runs 4 and 5 (trunk, gate copies and latency balancing)
========================================================================

Clock tree run 3 (``bcu_top-cts-2.rst``) stopped in hold repair because the tree builder clocked the spine
registers up to 757 ps against 390 ps at the tiles' pins, and because the gated branches ran along the
spine. Both runs here start from placement run 8 (``make top-orfs-do-cts``, eight threads).

What the placement gave the tree
--------------------------------

We listed every clock gate's registers by the tile column that they sit beside (own script on
``3_place.odb``). The placer puts a gate next to its enable's driver, but its registers where their data
goes, so most gates' registers were spread along the spine::

    slot[0].port.gate.icg at (401.5, 91.0) sinks n=101 x=59.4..680.0
    slot[1].port.gate.icg at (409.3, 89.9) sinks n=101 x=112.2..697.4
    output_pipeline.gate.icg at (571.6, 79.1) sinks n=512 x=406.3..819.8
    broadcast_root.gate.icg at (404.9, 93.2) sinks n=544 x=233.4..621.0

A gated net that spans 600 um gets a deep tree of its own, and no balancing between gated nets holds that.

The tree now built (``flow/bcu_top/pre_cts.tcl``, ``flow/bcu_top/cts.tcl``)
-------------------------------------------------------------------------

* Each clock gate gets a copy for each tile column that its registers sit beside, with the same enables,
  placed among those registers: 31 gates of ``clk`` gave 45 copies, 65 of ``ring_clk`` gave 64. The
  sign-off's ``equiv`` handles cloned gates.
* Each clock has a trunk along the spine's centre line: a binary tree of BUFx12f from the centre over the
  eight columns, each node at the middle of its columns and moved clear of the SRAMs, with a repeater where
  a segment passes 110 um. It has 17 buffers a clock. Each tap drives its column's two tile pins and two
  branch heads, one for the clock gates and one for the plain registers, and the tree builder builds only
  the branches and the gated nets (``clock_tree_synthesis -clk_nets``).
* After the tree, each group (a column's tiles, a column's plain registers, one gate's registers) gets
  BUFx2 in front of its insertion point until its mean arrival at SS is within half a buffer of the latest
  group's. A tile's arrival counts as its pin plus the middle of its view's ``min_clock_tree_path`` and
  ``max_clock_tree_path`` (188 ps at SS). The tiles first get a BUFx12f between their pins, which takes
  their load off the tap.
* ``repair_design`` then buffers the gates' enable nets, which the copies lengthened, before setup and hold
  repair (now with ``-max_buffer_percent 30``).

The taps came out within 6 ps of each other (tile pins 440.9 to 447.7 ps at SS before the tiles' buffers),
and the balancing ended with every group of ``clk`` between 610 and 634 ps::

    clk balance round 0: latest group 592.5 ps, earliest 372.1 ps, 409 buffers
    clk balance round 4: latest group 628.9 ps, earliest 610.2 ps, 55 buffers
    ring_clk balance round 4: latest group 588.3 ps, earliest 569.9 ps, 57 buffers

Run 4: the first balancing overshot
-----------------------------------

Run 4 balanced against a fixed target and estimated each group's buffer delay from its first round. The
tiles' pins were still on the taps, so every buffer that went in front of them lightened the taps, every
group came out earlier than measured, and the estimates fell to 6 to 14 ps a buffer. Groups overshot by up
to 120 ps, and hold repair stopped at the buffer limit again::

    clk gate broadcast_root.gate.icg   741.1 ps over  236 sinks, 10 buffers
    [INFO RSZ-0046] Found 5569 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9712 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst path then was a scan link from a register at 545 ps to one at 749 ps, at SS with the 5% derates.
The fix is the version above: the tiles' buffers first, a fresh target each round, and 17.5 ps a buffer.
Before repair, hold at SS then stood at -59.3 ps over 3,146 endpoints. Of those, 508 are the input stage's
data bits, whose minimum input delay of 0 counts from the mean arrival at the port registers, against a
capture clock with a 5% late derate; 1,268 are scan links.

Run 5
-----

Setup repair closed the 25 endpoints on the copies' enables, and hold repair closed at its 8 ps margin::

    final |       1 |      30 |       10 |      1 |     2 |    +0.0% |    0.021 |        0.0 |        0.0 |      0 | out_valid
    [INFO RSZ-0046] Found 5279 endpoints with hold violations.
        final |       0 |    8167 |            0 |    +0.5% |   8.002 |   0.000 | quarter[0].registers.factor[78]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 8167 hold buffers.

The flow's own check of ``4_cts.odb`` (``flow/bcu_top/check.tcl``, functional mode) then read::

    SLVT share: 2404 of 44350 cells, 5.4% (limit 25%)
    Cells 57081 (taps and buffers included), area 6849 um2, macros 102764 um2, utilization 74.4%
    Corner slow: setup WNS -18.6 ps, TNS -20.8 ps, hold WNS -0.4 ps
    Corner fast: setup WNS 204.0 ps, TNS 0.0 ps, hold WNS -6.6 ps
      324.2         network latency slot[4].port.v_value[1]$_DFF_P_/CLK        (clk, fast)
              377.2 network latency stall_tree.group_stage1[0]$_SDFF_PN0_/CLK

The setup miss is the ``rst_n`` bound of 1000 ps to the input port's reset synchronizer, whose input delay
counts from the mean arrival (633 ps), through three buffers across the spine; the repair after global
routing takes it. Cell area grew by 23% from placement (5,571 um2), mostly in the 8,167 hold buffers and
1,235 clock balancing buffers. The insertion delay is about 630 ps at SS, and the 5% derates on the
branches below the taps cost hold about 30 ps at SS; shorter branches below the taps would cut both.
