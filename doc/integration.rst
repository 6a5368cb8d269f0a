Lagan-BCU integration notes
===========================

Lagan-BCU is placed on the die as one hard macro, ``bcu_top``, once in each of the eight compute clusters.
The macro contains the control top, four ``fakeram7_64x256`` SRAMs and 16 copies of the hardened tile
``bcu_tile``. The chip sees its ports, its supply straps on M9 and its timing views, and nothing inside. What
the unit does at its ports is specified in the Lagan-BCU interface, and how it is built in the Lagan-BCU
specification.

The unit is not signed off yet: the tile is (SIGNOFF PASS), the top is not. Each figure names its run from
the table in ``runs/index.rst``:

* ``bcu_tile route 2``, the third pass's routed tile, signed off (runs/bcu_tile-route-2.rst,
  runs/bcu_tile-signoff-3.txt). Every tile figure is from it.
* ``bcu_top route 3``, the third pass's routed top before its ECO (runs/bcu_top-route-5.rst), and its first
  ECO round (runs/bcu_top-route-6.rst). The outline, pins and grid are from it.
* ``bcu_top final 4``, the third pass's final top after its second ECO round and the shift round, with its
  whole sign-off run (runs/bcu_top-route-7.rst, runs/bcu_top-signoff-4.txt, flow of commit c158b17), which
  failed on hold at FF, slew and the tile master. Every top figure of timing, clocks, drop and power is from
  it, and the hand-off views in ``build/handoff`` are written from it.
* ``bcu_top final 2`` and ``final 3``, the second pass's top before and after its first ECO round
  (runs/bcu_top-signoff-2.txt, runs/bcu_top-signoff-3.txt), for comparison only.

Outline
-------

The macro is a rectangle with its origin at the south-west corner, and everything below is given for the
orientation R0. The floorplan computes the outline from the tile, with 10 um at the west and east edges for
the stream registers, 6 um channels between tiles, 1.5 um at the north and south edges and a 60 um spine::

    width  = 2 * 10 + 8 * tile width  + 7 * 6      um
    height = 2 * 1.5 + 2 * tile height + 60        um

=======================================  ==========================================  ====================
Quantity                                 Value                                       Source
=======================================  ==========================================  ====================
tile                                     93.150 by 62.100 um, 5,784.6 um2            pass 3, tile route 2
top (die)                                807.200 by 187.200 um, 151,107.8 um2        pass 3, top route 3
top (die), pass 2                        822.752 by 189.900 um, 156,240.6 um2        pass 2, top final 2
top (core)                               1.08 um inside the die on every side        floorplan
die area goal                            at most 154,100 um2                         top limits
=======================================  ==========================================  ====================

Pass 2 missed the area goal by 2,140.6 um2, since its tile was larger than planned. The third pass's tile
is 93.15 by 62.1 um (signed off, runs/bcu_tile-signoff-3.txt), and the third pass's top on it is 807.2 by
187.2 um (151,108 um2), routed but not yet signed off (runs/bcu_top-route-5.rst).

Inside, the south row holds tiles 0 to 7 from west to east in R0, and the north row tiles 8 to 15 from east
to west in R180, on either side of the spine. The four SRAMs sit at the spine's centre as two pairs
(in pass 2 from x = 310.9 to 391.4 um and from 431.4 to 511.9 um, at y = 71.6 to 118.4 um). The chip needs
none of this for placement, but the centre of the spine is where the macro's current and wiring are
densest.

The LEF blocks M1 to M9 over the whole outline, because the macro routes signals on M2 to M7 and its supply
mesh on M8 and M9. No chip wire may cross the macro below the kit's Pad layer.

Pins
----

Every signal pin sits on the die edge. The table gives each group's edge, layer and extent, as centres in um
along the edge from the south-west corner, read from the third pass's routed top (``bcu_top route 3``; the
ECO rounds move no pin). Pins are 24 nm wide and 84 nm deep, and the two clock pins 240 nm deep.

========================================  ======  =====  =====  ==================================
Pins                                      Count   Edge   Layer  Position (pass 3)
========================================  ======  =====  =====  ==================================
``in_data[255:0]``                        190     west   M4     y = 85.212 to 103.644
``in_data[255:0]`` (the rest)             66      west   M6     y = 89.424 to 97.744
``in_const``, ``in_ready``, ``in_valid``  3       west   M4     y = 93.468, 93.564, 93.660
``in_addr[6:0]``                          7       west   M4     y = 103.740 to 104.316
``out_data[511:0]``                       314     east   M4     y = 80.316 to 110.364
``out_data[511:0]`` (the rest)            198     east   M6     y = 84.816 to 110.288
``out_ready``, ``out_valid``              2       east   M6     y = 93.520, 93.648
``clk``                                   1       south  M5     x = 402.636
``ring_clk``                              1       south  M5     x = 404.556
``ring_rst_n``, ``test_mode``, ``rst_n``  3       south  M7     x = 403.408, 403.536, 403.664
``scan_en``                               1       south  M7     x = 354.128
``ring_in_*``                             49      south  M7     x = 89.168 to 103.120
``ring_out_*``                            49      south  M7     x = 90.832 to 96.976
``scan_in[11:0]``                         12      south  M7     x = 0.976 to 2.384
``scan_out[11:0]``                        12      south  M7     x = 89.296 to 90.704
``scan_in``, ``scan_out`` of tile i       8       south  M7     under the tile's column, see below
``VDD``, ``VSS``                          37, 38  top    M9     straps, see Supply
========================================  ======  =====  =====  ==================================

The rules behind the positions hold for any tile size. The input stream lies within the spine's height on
the west edge, and the output stream on the east edge, each with its handshake pins together; the west and
east pins are on M4 and M6, the south pins on M7 and the two clocks on M5. ``clk`` and ``ring_clk`` sit
0.96 um either side of the centre of the channel between tiles 3 and 4. The resets and ``test_mode`` lie
beside them, and ``scan_en`` within half a tile pitch of that point. The ring and the top's own twelve scan
chains lie under tile 0. Tile i's four chains lie under its column c (c = i for i < 8, and 15 - i
otherwise), between x = 55.6 and 751.6 um over the eight columns (pass 3).

Supply and power grid
---------------------

``VDD`` and ``VSS`` are pins on M9 only. ``VDD`` has 37 vertical straps and ``VSS`` 38, 1.6 um wide, from
y = 1.071 to 186.039 um, repeating every 21.6 um. The first ``VSS`` strap starts at x = 4.28 um and the first
``VDD`` strap at 6.28 um, and the last ones at 803.48 and 783.88 um (pass 3). The chip's supply has to come
down onto these straps through bumps (below).

Inside the macro the grid is:

==========  ============================================================================
Layer       Straps
==========  ============================================================================
M1, M2      rails on every row
M5          0.12 um at 5.4 um in the spine. Each tile has its own 0.12 um straps in VDD
            and VSS pairs at 2.7 um, which are its supply pins
M6          0.288 um at 5.4 um over the whole outline, landing on the tiles' M5 straps
M7          0.544 um at 10.8 um
M8          1.6 um at 21.6 um, horizontal
M9          1.6 um at 21.6 um, vertical, the macro's supply pins
SRAMs       their M4 supply pins joined to the M5 straps above them
==========  ============================================================================

The static IR drop limit is 3% of each rail for the whole unit. The drops of the two levels add, so the
limit is shared as 1% (7 mV at the typical corner's 0.7 V) inside the tile and 2% (14 mV) in the top, from
the M9 pins down to the tiles' M5 pins and to the top's own cells. The two shares use the whole 3%, so any
drop in the chip's grid above the M9 pins comes on top of it.

======  =============================  =======================  =================================
Level   Drop (VDD, VSS)                Power                    Run
======  =============================  =======================  =================================
tile    0.20% (1.39 mV)                4.88 mW                  pass 3, tile route 2
top     1.58% (11.06 mV), worse        131.95 mW, 109.58 mW     pass 3, top final 4, fed at the
        rail, at the assumed bumps     of it in the tiles and   assumed bumps
                                       SRAMs                    (runs/bcu_top-signoff-4.txt)
======  =============================  =======================  =================================

Both are sign-off's figures at the typical corner with the activity of the testbench's workload, with each
tile counted at its own run's power and 5 mW added for each SRAM. 132 mW is about 188 mA on each rail at
0.7 V. The top's figures are sign-off's on ``bcu_top final 4``: 131.95 mW in all, 109.58 mW of it in the
tiles and SRAMs and 12.81 mW in the top's clock, and a drop of 1.58% (11.06 mV) on the worse rail.

The macro expects the chip's supply to land on its M9 straps through bumps. Sign-off's drop analysis of the
top feeds each net at an assumed bump array (doc/plan.rst, Power grid and IR drop): a bump on every second
strap pair, ``VDD`` and ``VSS`` bumps alternating from pair to pair, so that each rail has a bump every 43.2
um in x, in four rows 46.8 um apart in y (y = 23.4, 70.2, 117.0 and 163.8 um), 76 bumps on each rail. Each
bump is taken as three feed points on its strap, at its centre and 6 um either side. ``scripts/bumps.py``
writes the points from the top's database into ``signoff/bcu_top.bumps.toml``. The worst drop lies at the
spine's centre between the SRAM pairs. Fed over every strap along its whole length instead, as the first
analyses were, the same top read 0.88%. A chip that lands fewer bumps on the macro, or bumps further apart,
takes the top's drop up towards its 2% share, and the chip team's bump map has to be analysed again in the
top's configuration.

Clocks
------

==========================================  ================================  ================================
Quantity                                    ``clk``                           ``ring_clk``
==========================================  ================================  ================================
period, functional mode                     1.0 ns                            10 ns
period, ``shift`` mode                      10 ns                             10 ns
relation                                    asynchronous to ``ring_clk``      asynchronous to ``clk``
setup uncertainty                           30 ps                             300 ps
hold uncertainty                            8 ps                              8 ps
driver at the pin in sign-off               ``BUFx4_ASAP7_75t_L``             ``BUFx4_ASAP7_75t_L``
mean arrival at the registers, SS, TT, FF   822.0, 619.3, 502.7 ps            619.4, 470.0, 385.2 ps
port registers from that mean               at most 34.7 ps (bar 50)          within the same 34.7 ps (bar 500)
==========================================  ================================  ================================

The arrivals and the port registers' spread are sign-off's, on ``bcu_top final 4``; the port-skew figure is
sign-off's worst over both clocks and every corner. They are latencies from the clock pin with the BUFx4 in
front of it. The worst clock pin reads 59.0 ps of slew at TT against sign-off's 60 ps. The top's registers
spread over 839.4 to 944.8 ps of insertion at SS (``make final-check-top``), since each register group is
balanced to the tiles' own insertion behind their pins; with 5% on-chip variation that insertion costs a
path between far branches about 90 ps, which the chip's own paths into and out of the macro do not see,
since the budgets count from the mean arrival.

Every port budget below counts from the mean arrival at the registers, not from the clock pin. The chip's
tree should therefore treat each clock pin as a sink with that insertion delay, as the Liberty views give it
in their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. For example, for the input stream to
keep its 400 ps at SS, the chip registers that drive it must be clocked 767.6 ps after the edge reaches the
macro's ``clk`` pin.

The macro has no generated clock and drives no clock out. Its clock gates are inside, and every crossing
between ``clk`` and ``ring_clk`` is inside and bounded by its own constraints. The chip's constraints treat
the two clocks as asynchronous.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each enters a two-stage synchronizer in the top
with asynchronous assertion and synchronous release, and ``test_mode`` bypasses the synchronizers. Past the
synchronizers every reset is synchronous and travels through register trees to the tiles, so both clocks must
run while a reset is low and during the wait after it. Outside a reset and its wait either clock may stop, and
the run handshake completes once it runs again. The interface's figures are:

===============================  ============================  =========================================
Quantity                         ``rst_n``                     ``ring_rst_n``
===============================  ============================  =========================================
minimum low time                 16 ``clk`` cycles             4 ``ring_clk`` cycles
wait after release               8 ``clk`` cycles              6 ``ring_clk`` cycles
held off from the reset's fall   ``in_ready``, ``out_valid``   ``ring_out_valid``, ``ring_in_valid``
===============================  ============================  =========================================

In the functional mode the constraints bound the wire from each reset pin to its synchronizers at 1 ns and
take out its hold, so the chip may assert or release a reset at any time. In the ``shift`` mode, with
``test_mode`` at 1, the resets reach the register trees directly. They are then synchronous inputs with 40%
of the 10 ns period outside the macro, and their recovery and removal are checked; they pass at every corner
on ``bcu_top final 4``.

The configuration registers have no reset. After power-up they hold unknown values until written, and no
control output depends on them before run is first set.

Control ring and start-up
-------------------------

The ring is a registered chain on ``ring_clk`` with 18 nodes: the top's entry node (hop 0), the tiles
(hop 1 + i) and the top's return node (hop 17). A 48-bit frame returns on ``ring_out_*`` 18 ring cycles
after it entered. The ring has no ready signal, so the host may send a frame in any ring cycle and must take
every frame that comes back. The frame format and the registers are given in the interface's section on the
control ring.

We bring the unit up in this order:

#. With both clocks running and ``scan_en`` and ``test_mode`` at 0, hold ``rst_n`` low for at least 16
   ``clk`` cycles and ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles.
#. Release both and wait 8 ``clk`` and 6 ``ring_clk`` cycles.
#. Read STATUS (hop 0, address 0x41, frame ``0x0041_0000_0000``) until its bit 0, the synchronized
   acknowledge, reads 0. After a ring reset the acknowledge's synchronizer starts at 1, and every
   configuration write is refused until it has been seen at 0.
#. Write each tile's MODULUS, MU_LO, MU_HI and CORR[0] to CORR[31], and the top's RECIP_LO, RECIP_HI and
   JOB. Each write comes back with the response bit set, and its error bit must be 0.
#. Send the constant store's words as constant beats on the input stream (``in_const`` = 1), 128 beats for
   both sets.
#. Write CTRL.run = 1 (hop 17, address 0x00, frame ``0x9100_0000_0001``) and read CTRL until its bit 1, the
   acknowledge, reads 1. The unit then takes data blocks.

A full configuration is 625 writes. Sent one a ring cycle, they take about 6.4 us at 100 MHz.

To change the configuration the host writes CTRL.run = 0, waits until the acknowledge reads 0 (the unit
first finishes every block it has begun), writes, and sets run again. After a core reset alone the unit
takes no data beat until it has seen run at 0 and then at 1, so the host clears run, restarts its source at
a block boundary and sets run again. After a ring reset alone run is 0, and the host waits for the
acknowledge at 0 as in step 3.

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF in sign-off. The delays outside
the macro count from the mean clock arrival at its registers. The time left inside is the period less the
outside delay and the setup uncertainty.

=================================================  ==========  =========================  ===============
Ports                                              Clock       Outside, max (min)         Inside
=================================================  ==========  =========================  ===============
``in_valid``, ``in_data``, ``in_const``,           clk         400 ps, 40% (0)            570 ps
``in_addr``
``in_ready``                                       clk         400 ps, 40% (0)            570 ps
``out_ready``                                      clk         450 ps, 45% (0)            520 ps
``out_valid``, ``out_data``                        clk         450 ps, 45% (0)            520 ps
``ring_in_*``, ``ring_out_*``                      ring_clk    5 ns, 50% (0)              4.7 ns
``scan_en``, ``scan_in``, ``scan_out``             own chain   10% (0)                    no function
``rst_n``, ``ring_rst_n``                          own clock   1 ns wire bound, no hold   synchronizer
every port, ``shift`` mode                         both        4 ns, 40% (0)              about 6 ns
=================================================  ==========  =========================  ===============

The specification's limits for the top hold these bounds (0.4, 0.45 and 5 ns in the functional mode, 10% for
the scan ports and 40% for every port in the ``shift`` mode), and ``test_mode`` is held at 0 or 1 by case
analysis in each mode. The only paths from an input port to an output port are the reset hold-offs, from
``rst_n`` to ``in_ready`` and ``out_valid`` and from ``ring_rst_n`` to ``ring_out_valid``. These outputs
fall asynchronously with their reset, so a neighbour that is not reset with the unit must synchronize them.
``in_valid`` and ``out_ready``
also end on clock gate enables, whose clock leads their registers, so the specification estimates about
430 and 400 ps inside for those paths.

Inside the macro each tile pin is registered on both sides. The tile's side uses at most 40% of the period,
and its constraints put 60% outside every pin, with a minimum of 19 ps (1.9%) on the core inputs. These are
the top's own budgets and need nothing from the chip.

Timing views
------------

``make handoff`` builds both levels to their final databases and writes their views, one folder a level in
``build/handoff``; ``make handoff-write`` writes the folders again from the databases as they stand. Each
folder holds the Liberty views at SS, TT and FF, the abstract LEF, the routed netlist, the SPEF, the GDS, the
SDC of each mode (``_func.sdc`` and ``_shift.sdc``) and a ``MANIFEST.rst`` that lists every file with its
size, SHA-256 sum, the commit and the run that made it (``scripts/manifest.py``). The top's sign-off reads
the tile's views from ``build/views``, the same files as ``build/handoff/bcu_tile``. The tile's Liberty views
are made from the standard cells' libraries of each corner. The top's are:

=====================  =========  ======================================================  ================
File                   Corner     Libraries                                               Conditions
=====================  =========  ======================================================  ================
``bcu_top_ss.lib``     slow       ASAP7 SS (LVT and SLVT), SRAM typical, tile SS view     0.63 V, 100 C
``bcu_top_tt.lib``     typical    ASAP7 TT, SRAM typical, tile TT view                    0.70 V, 25 C
``bcu_top_ff.lib``     fast       ASAP7 FF, SRAM typical, tile FF view                    0.77 V, 0 C
=====================  =========  ======================================================  ================

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session with its corner alone, because
with several corners loaded the fast view got the slow clock-to-output. The session reads the routed
database and its extracted SPEF (ASAP7 has one set of RC rules for all corners), sources the level's own SDC
with ``HANDOFF_VIEWS`` set, which leaves every input without a driving cell or load, propagates the clocks
and sets their source latency to 0. ``write_timing_model`` would otherwise count the driving cell into the
arcs that start at a port (a clock's into every arc, a data input's into its setup and hold constraints) and
add an input's load to its pin capacitance. The SDC is
read in its flow mode, in which paths from ``scan_en`` (and in the top from ``test_mode``) are false and the
scan paths are timed at the functional period, so there is no separate view of the ``shift`` mode.

``write_timing_model`` leaves the derates out. Your own derates cover the clock-to-output arcs, which a
timer derates as cell delays, but not the constraints, so each setup and hold constraint of an input carries
the level's own 5% on-chip variation: a hold constraint v on a clock whose largest insertion in the view is C
takes 0.05 (2C - v), a setup constraint 0.05 (v + 2C). On ``slot[11].tile/term_factor[2]`` at FF this took the
hold constraint from 91.4 ps (with the driving cell, without the variation) to 107.7 ps, against about
104 ps that flat timing derives from the tile's own paths (runs/views-1.rst). Apply your derates to the
views' arcs as to any cell, and no derate to their constraints.

``write_timing_model`` also writes each clocked output's arc from the latest arrival at that pin, for hold
as for setup, and its table sits a few ps above even that. ``views.tcl`` therefore sets each clock-to-output
table after writing the view: the FF view takes the earliest arrival, so that it serves hold at FF, and the
SS and TT views take the latest, so that they serve setup. Each table keeps the tool's slope along the load,
with the value at the load that the tile's own timing sees set to that arrival without derates
(runs/views-2.rst). Two consequences for your timing on the views:

* The FF view reads setup at the tiles' outputs early by the early-late spread at FF (up to 11.6 ps, on
  ``scan_out``; 7.0 ps on ``result``). Setup at FF has over 180 ps of slack in the top.
* The SS view reads hold at the tiles' outputs late by the early-late spread at SS: up to 13.6 ps on
  ``result``, 17.2 ps on ``ring_out_data``, 21.6 ps on ``scan_out`` and 7.5 ps on ``ring_out_valid``. Time
  hold at SS on paths from a tile's outputs flat, or keep that much hold margin on them at SS.

On the fifth ECO round's final top, hold at the tiles' inputs passed on the views and in flat timing of the
whole unit (``slot[12].tile/term_factor[6]``, the worst before that round, read +13.6 ps at FF on the views,
and no tile input was among flat timing's ten worst boundary paths). With the corrected views the same top's
sign-off read hold -4.4 ps at FF on ``slot[5].port.result[15]``, where
flat timing read -3.5 ps and the earlier views +8.2 ps, so that the views now agree with flat timing at the
tiles' outputs within 1 ps on that path, on the safe side (runs/views-2.rst). The top's ECO rounds repair
on these views; on the final top of the current RTL, flat timing reads hold +6.5 ps at FF and +14.7 ps at
SS, with the worst path across a tile boundary at +10.1 ps at FF (runs/bcu_top-signoff-7.txt).

Each mode's SDC is written by ``write_sdc`` (``flow/common/mode_sdc.tcl``) after the level's own SDC has
been read in that mode on the final database and its parasitics at SS, so its port delays are the numbers
that sign-off times, each referenced to a register clock pin near the mean arrival, with the BUFx4 drivers
on the clocks and the 5 fF loads. These SDCs document the macro's constraints; they are not meant for
writing new views, which need the clocks without a driving cell.

Sign-off itself times the flat layout of each level in two modes, ``func`` and ``shift``, at SS, TT and FF,
with each mode and corner in a session of its own, on freshly extracted parasitics and with the drivers and
loads above on every port, clocks included. The specification requires setup at SS and hold at SS and FF.

The tile's views are from its final database of the third pass (``bcu_tile route 2``), each corner in a
session of its own. For a rising edge their clock tree arcs give ``clk`` an insertion of 152.9 to 202.4 ps at
SS and 98.6 to 132.6 ps at FF, and ``ring_clk`` 160.7 to 198.0 ps at SS and 101.5 to 129.4 ps at FF. The
top's views are written from its final database by ``make top-write-views`` (figures below, under the top's
final run).

Scan and test mode
------------------

The macro has 76 scan chains, ``SCAN_CHAINS`` = 12 + 4 * 16, declared as ports. In the ``shift`` mode both
clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are 1, every clock gate is open and the reset
synchronizers are bypassed. In the functional mode both are 0.

=====================  ===========  ============================  ================  ==========
Chains                 Clock        Flops                         Level             Polarity
=====================  ===========  ============================  ================  ==========
0 to 8                 clk          662 each                      top               true
9                      clk          660                           top               true
10                     ring_clk     602                           top               true
11                     ring_clk     601                           top               inverted
12 + 4i, 13 + 4i       clk          375 each                      tile i            inverted
14 + 4i, 15 + 4i       ring_clk     570 each                      tile i            true
=====================  ===========  ============================  ================  ==========

The chains hold 38,061 flops, 7,821 of them in the top, and the longest has 662. Every scan flop has only an
inverting output, so a chain of odd length comes out inverted. Chains never cross clock domains. The eight
flops of the four reset synchronizers (asynchronous reset, no scan equivalent) and the first stages of the
three data synchronizers are on no chain. The lengths and polarities come from the scan shift simulation of
the routed tile and of the top after clock tree run 6 (runs/scan_shift-1.rst, runs/scan_shift-2.rst), whose
chains the second pass kept.

What rests on the SRAM model
----------------------------

The kit's ``fakeram7_64x256`` has one Liberty view, at 0.7 V and 25 C, which the flow and sign-off read at
every corner, with twice the usual derate on its own delays. Everything that depends on it is an estimate:

* setup and hold of every path into and out of the four SRAMs, in particular the limb buffer read, the
  constant store read into the broadcast root and the write paths from the input register;
* the 80 ps by which the SRAMs' clock branches lead the registers, set for the macro's 50 ps input hold;
* the SRAMs' power, taken as 5 mW each on top of their Liberty, and with it the top's drop;
* DRC and LVS of the top, which take each SRAM as a black box with its LEF pins only. The GDS merge leaves
  the SRAM cells empty (its log reads "LEF Cell 'fakeram7_64x256' ignored"), so the macro's GDS has no
  memory layout in it.

The chip team's real memory, with its own views at SS and FF, replaces all of these.

Not checked
-----------

* The top passes sign-off whole on its final database (runs/bcu_top-signoff-7.txt), and flat timing of the
  whole unit passes in both modes at SS and FF (the same record); hold at SS at the tiles' outputs
  is judged only flat, since the SS view keeps the latest clock-to-output arrival (above, under Timing views).
* ``make signoff`` has not run as one command on one commit. The final databases come from run 3 in a clean
  clone, whose steps ran as separate jobs over two sessions while the flow changed (runs/make_signoff-3.rst).
* Sign-off's DRC on the final top ran on 308 of the die's 1,539 windows and found no violation outside
  the 19 rules that stock blocks break too (172,563 markers there, not judged); the SRAMs are black boxes
  with no layout. The tile's DRC ran on 36 of its 70 windows.
* The drop was analysed at an assumed bump array, and current density was not judged.
* Power is the typical corner's with the workload's activity, without glitches. No power at SS was
  computed.
* The Liberty views are not checked against the layout, and nothing checks that the top's budgets and the
  chip's match. Sign-off judges neither.
