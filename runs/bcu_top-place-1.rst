Top placement, run 1 (estimate)
===============================

We took the top through synthesis, floorplan and placement (``make top-place``) to try its floorplan, pin,
grid and scan scripts. The tile came as an abstract written from the placed tile of run 2 (its LEF and its
timing models at SS and FF, one session each), and the SRAMs have a typical view only, so every figure here
is an estimate. The top RTL was still being written.

The outline follows the tile, at 822.752 by 181.900 um for tiles of 95.094 by 63.450 um, against the plan's
750 by 167 um. The tiles lie in two rows with 6 um channels, the north row in R180, and the four SRAMs at the
spine's centre in facing pairs (MY west, R0 east), all fixed by the floorplan script:

    [INFO MPL-0035] Macro slot\[0\].tile placed. Bounding box (10.032um, 1.536um), (105.126um, 64.986um). Orientation R0
    [INFO MPL-0035] Macro slot\[8\].tile placed. Bounding box (717.666um, 116.958um), (812.760um, 180.408um). Orientation R180
    [INFO MPL-0062] Found fixed macro limb_buffer.bank\[0\].sram.macro.

The checks passed in both modes (constraints, 20 macros, supplies). The functional mode misses by 337 ps on
a path from an input straight to an output, which the RTL must remove::

    Startpoint: in_const (input port clocked by clk)
    Endpoint: in_ready (output port clocked by clk)
                          400.0  400.0 ^ input external delay
         1   12.0   18.8   76.3  895.8 v wire7278/Y (BUFx12f_ASAP7_75t_L)
                                 907.3   data arrival time
                          -400.0  570.0   output external delay
                                -337.3   slack (VIOLATED)

With 400 ps outside on each side, such a path has 170 ps for wires and logic across the west edge, so
in_ready must come from a register.

======================================  ===========================================
Figure                                  Run 1
======================================  ===========================================
Synthesized cells, SLVT share           26,732, 11.8%
Placed cells (taps included), area      44,671, 5,405 um2 (12,700 of them taps)
Utilization with macros                 73%
Setup WNS, TNS (func, slow)             -337.3 ps, -704.1 ps (in_const to in_ready)
Hold WNS (func, fast, ideal clocks)     -4.3 ps, into an SRAM's data input
Setup, hold (shift)                     +726.5 ps, -6.4 ps (rst_n to the reset synchronizer)
SLVT share (placed)                     7.5%
Scan chains (flops)                     ten of 606 to 609 on clk, 602 and 601 on ring_clk
======================================  ===========================================

Not run: the clock tree (with the SRAMs' clock pins taken off the macro tree), routing, and the drop of the
M8 and M9 mesh.
