Tile placement, runs 1 and 2
============================

We took the first tile RTL through synthesis, floorplan and placement with ``make tile-place`` (eight
threads), and read the placed tile with its checks (``make tile-check``) in both modes at the slow corner,
with ideal clocks and placement parasitics. The flow repairs setup only after the clock tree, so these
slacks are before any setup repair.

Run 1: correction stage 149 ps short
------------------------------------

ABC had flattened the Kogge-Stone adders of the RTL into carry chains of MAJ cells, and the worst path ran
from the decoded v register through the CORR read and the difference adder into the result register::

    Startpoint: v_select[23]$_SDFF_PN0_
    Endpoint: correct.result[26]$_DFF_P_
         3   20.5  263.3  158.5  158.5 ^ v_select[23]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
         2    1.7   20.5   33.8  733.7 v _22398_/Y (MAJx2_ASAP7_75t_SL)
         2    2.2   22.3   30.3  763.9 v _22399_/Y (MAJx2_ASAP7_75t_SL)
        15   13.4   46.5   58.0  975.8 v place2049/Y (BUFx3_ASAP7_75t_L)
                                1077.6   data arrival time
                                -148.8   slack (VIOLATED)

Only 51 endpoints failed: the 32 result bits, and 19 Barrett term bits by 7 ps at most. The accumulate loop
met with 27.4 ps. Two faults of the flow showed up as well:

- The flow's own timing of the functional clocks leaves scan_en free, and it timed scan_en into every SE pin
  at 1 GHz (``worst slack max -191.74``, ``Found 1372 endpoints with setup violations``). scan_en is static
  in both modes, so the flow now has a false path from it, and the shift paths through SI are still timed.
- The platform's DONT_USE list holds SDF*, which kept every swapped scan flop at x1 and barred its Vt swap.
  The flow now leaves SDF* out of DONT_USE. Synthesis still maps no scan flop, because none of them is a
  plain D flop.

Run 2: the adders kept whole
----------------------------

The RTL now keeps each prefix adder and carry tree as its own module, so ABC maps it as written. The tile
met at placement, and the accumulate loop gained 348 ps::

    Startpoint: accumulate.accumulator[0]$_DFF_P_
    Endpoint: accumulate.accumulator[29]$_DFF_P_
         4   22.8   46.4  151.8 v accumulate.reduced_adder/_186_/Y (MAJx2_ASAP7_75t_SL)
         1   34.4   23.8  484.9 ^ accumulate.reduced_adder/_373_/Y (XOR2x1_ASAP7_75t_SL)
                          561.5   data arrival time
                          375.9   slack (MET)

The worst path is still the correction stage, now with 77.9 ps. Its v register drives 16 loads at a slew of
253 ps (``v_select[14]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)``), which the repair after the tree can size.

======================================  ====================  ====================
Figure (slow corner, func)              Run 1                 Run 2
======================================  ====================  ====================
Synthesized cells, area                 22,204, 2,883 um2     23,181, 3,009 um2
Placed cells (taps included), area      22,969, 3,064 um2     23,519, 3,133 um2
Setup WNS, TNS                          -148.8 ps, -4,068 ps  +77.9 ps, 0
Accumulate loop slack                   +27.4 ps              +375.9 ps
Hold WNS (slow, fast)                   +20.9, +4.6 ps        +17.5, +3.1 ps
SLVT share (synthesis, placed)          9.7%, 4.5%            19.0%, 14.6%
Die                                     93.204 x 62.370 um    95.094 x 63.450 um
Utilization after placement             55.9%                 55.0%
Scan chains (flops)                     371, 370, 570, 570    375, 375, 570, 570
======================================  ====================  ====================

The shift mode met with over 3 ns in both runs. Runs 3 and 4 repeated run 2 with the final constraints
(the configuration exception names flops only, the load leaves out the supply ports) and with the denser
power grid, and gave the same figures, apart from the hold at the fast corner (+2.9 ps).

Open
----

The outline comes out larger than the plan's 86 by 57 um. The floorplan sizes the core for 62% after an
assumed growth of 12% from the scan netlist to the final layout, and the synthesized netlist alone
(3,009 um2) is already more than 62% of the plan's core (4,600 um2). The growth is to be measured after
the clock tree and routing, and the top's outline follows the tile's. Hold was read with ideal clocks only.
