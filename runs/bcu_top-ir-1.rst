Top drop analysis at the assumed bump array
===========================================

Sign-off's drop analysis of the top fed each supply over all of its M9 straps along their whole length
("static, with ideal supplies: VDD over its 38 pin shapes on M9", runs/bcu_top-signoff-2.txt), which no chip
does: its supply comes down at bumps. The plan now assumes a bump array (doc/plan.rst, Power grid and IR
drop), and ``scripts/bumps.py`` writes its feed points into ``signoff/bcu_top.bumps.toml``, which the top's
sign-off configuration includes:

* a bump on every second M9 strap pair, VDD and VSS bumps alternating from pair to pair, so that each rail
  has a bump every 43.2 um in x;
* four rows 46.8 um apart in y, centred on the die (y = 23.4, 70.2, 117.0 and 163.8 um on the third pass's
  187.2 um die);
* each bump as three feed points on its strap, at its centre and 6 um either side (a landing of about 12 um);
* 76 bumps on each rail, 228 feed points each.

The points were generated from the third pass's routed top (its M9 straps, ``5_3_fillcell.odb``). The second
pass's final top has its straps at the same offsets and pitch, so we ran the trial below on it, to see the
figure before the third pass's top is finished::

    signoff run signoff/trial_ir.toml --only power,ir -j 4   (the top's configuration, files of the
                                                             second pass's final top; not committed)
    PASS  power        4 of 4 items passed, 371 s
    PASS  ir           2 of 2 items passed, 867 s
            note: static, with ideal supplies: VDD at the 228 points of power.sources; VSS at the 228 points of power.sources
    drop/VDD  1.5477 % (at most 2), 10.8 mV at clock_balance_clk_14404 (355.482, 95.31)
    drop/VSS  1.513 % (at most 2), 10.6 mV at ring_clk_trunk_root_to_4_7_1 (476.01, 95.04)

===============================  ====================  ===================
Second pass's final top          Fed over every strap  Fed at the bumps
===============================  ====================  ===================
power (workload, TT)             131.0 mW              132.0 mW
drop VDD                         0.88% (6.15 mV)       1.55% (10.8 mV)
drop VSS                         0.88% (6.14 mV)       1.51% (10.6 mV)
===============================  ====================  ===================

The worst points lie at the spine's centre between the SRAM pairs, where the top's clock trunks and
balancing buffers sit. The top stays within its 2% share of the 3% budget, with the tile's 0.20% in its own
share of 1%. A sparser array than this one, or a chip grid that lands fewer bumps on the macro, takes the
top's share up; the integration notes give the assumption.
